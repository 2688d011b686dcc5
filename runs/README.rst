Runs
====

Each row is one run of the flow, timed in functional mode with 5% derates, 27 ps and 8 ps of uncertainty.
Up to placement the clocks are ideal, with the SRAM clock pins 25 ps early; from the clock tree on they are
propagated, at the slow corner for setup and at the fast one for hold. Placement and clock tree rows are
on placement estimates, final rows on extracted parasitics. Area is the design area of cells and SRAMs in a
core of about 283 x 283 um. A record is named where the run decided something.

========  =======  ===========  ==========  ========  ========  ==========  ========  ===  ==========  ==========================
run       cells    RTL          stage       WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  area (um2)  record
========  =======  ===========  ==========  ========  ========  ==========  ========  ===  ==========  ==========================
place-1   71,618   first full   placement   -34.3     -149.5    12.5        --        --   45,390      clock_gate_test_enable
place-2   71,642   first full   placement   -8.6      -40.9     12.7        --        --   45,311      clock_gate_test_enable
place-3   72,311   later        placement   -48.5     -174.7    12.7        --        --   45,429      placement_repair
place-4   72,311   later        placement   29.1      0.0       20.7        --        --   45,385      placement_repair
cts-1     91,807   later        clock tree  --        0.0       --          --        --   46,274      scan_chains_by_branch
route-1   --       later        detailed    --        --        --          0         18   47,103      scan_chains_by_branch, sram_stack_gap
final-1   96,448   dc3b63b      ECO, GDS    23.0      0.0       6.1 (FF)    0         0    46,641      sram_stack_gap, signoff_full
place-5   72,609   ecfdb80      placement   39.6      0.0       20.8        --        --   45,612      --
final-2   103,167  5ebbb51      ECO, GDS    23.4      0.0       15.7 (FF)   0         0    47,186      hold_closure, idle_power
place-6   72,845   3393077      placement   -59.7     -59.7     20.5        --        --   45,590      --
final-3a  --       3393077      ECO, GDS    21.5      0.0       15.2 (FF)   0         0    --          idle_power, sram_clock_lead
cts-3     --       3393077      clock tree  29.6      0.0       5.3 (FF)    --        --   46,278      idle_power
final-3   100,804  3393077      ECO, GDS    22.0      0.0       15.5 (FF)   0         0    47,062      idle_power, sram_clock_lead, signoff_final3
final-4a  --       3393077      ECO, GDS    23.8      0.0       15.1 (FF)   0         1    --          decap_fill
final-4   100,804  3393077      ECO, GDS    22.0      0.0       15.5 (FF)   0         0    47,062      decap_fill, signoff_final4, power_grid
grid-1    --       3393077      ECO, GDS    16.6      0.0       15.2 (FF)   0         0    --          power_grid
grid-2    --       3393077      ECO, GDS    7.9       0.0       15.1 (FF)   0         0    --          power_grid
grid-3    --       3393077      ECO, GDS    2.6       0.0       15.0 (FF)   0         0    --          power_grid
grid-4    --       3393077      ECO, GDS    21.9      0.0       15.1 (FF)   0         0    47,214      power_grid
grid-5    --       3393077      ECO, GDS    21.5      0.0       15.2 (FF)   0         0    47,641      power_grid
final-5   101,988  3393077      ECO, GDS    21.9      0.0       15.1 (FF)   0         0    47,214      power_grid, signoff_final5,
                                                                                                       clock_insertion
clock-1   --       3393077      ECO, GDS    23.2      0.0       15.1 (FF)   --        --   47,042      clock_insertion
clock-2   --       3393077      ECO, GDS    26.9      0.0       15.2 (FF)   --        --   47,207      clock_insertion
clock-3   --       3393077      ECO, GDS    24.9      0.0       11.0 (FF)   --        --   47,349      clock_insertion
clock-4   102,973  3393077      ECO, GDS    11.9      0.0       15.1 (FF)   0         0    47,215      clock_insertion,
                                                                                                       sram_clock_lead
final-6   102,973  3393077      ECO, GDS    11.9      0.0       15.1 (FF)   0         0    47,215      clock_insertion,
                                                                                                       sram_clock_lead,
                                                                                                       signoff_final6
rel-1.0   102,973  3393077      sign-off    21.9      0.0       12.8 (FF)   0         0    47,215      release_1_0
power-1   103,940  ca65b15      ECO, GDS    20.7      0.0       15.1 (FF)   --        --   --          power_recovery
power-2   100,332  ed01bcb      ECO, GDS    20.8      0.0       15.0 (FF)   --        --   --          power_recovery
power-3   105,432  e60a3bc      ECO         27.1      0.0       15.0 (FF)   --        --   --          power_recovery
power-4   --       --           ECO         20.7      0.0       15.1 (FF)   --        --   --          power_recovery
power-5   102,941  01bfacc      ECO, GDS    9.2       0.0       15.0 (FF)   --        --   --          power_recovery
rel-1.1   102,941  ca65b15      sign-off    23.1      0.0       6.1 (FF)    --        0    --          signoff_power5,
                                                                                                       release_1_1
mend-1    --       d18fe8f      detailed    -32.5     -103.5    6.4 (FF)    0         --   --          function_faults
mend-2    --       5a7d537      clock tree  27.3      0.0       5.1 (FF)    --        --   --          function_faults
mend-3    --       9dc5f9a      ECO, GDS    -25.9     -55.8     15.1 (FF)   0         0    --          function_faults
mend-4    97,687   f9b6bc3      ECO, GDS    19.4      0.0       15.5 (FF)   0         0    46,763      function_faults
mend-5    100,446  93766c3      ECO, GDS    2.7       0.0       15.2 (FF)   0         0    47,036      function_faults
rel-1.2   100,446  93766c3      sign-off    21.4      0.0       8.1 (FF)    --        0    --          signoff_mend5,
                                                                                                       release_1_2
dual-1    100,446  93766c3      sign-off    21.4      0.0       8.1 (FF)    --        0    --          signoff_dual_latency
========  =======  ===========  ==========  ========  ========  ==========  ========  ===  ==========  ==========================

Cells from cts-1 on count every instance but taps and fillers, hold and clock buffers included, so they are
not comparable with the synthesized counts above them. The slacks that cts-1 and route-1 printed are left
out because the flow's summary then read only the first path group (see ``scan_chains_by_branch``). final-1
has its setup WNS at the slow corner and its hold WNS at the fast one, both from the final reports. The equivalence runs are described in ``equivalence_two_steps.rst``.

place-6 misses by 59.7 ps on one output, ``b_arready`` from core B's port register, on ideal clocks; the
tree stage met it (+19.2 ps), as it meets every path of cts-3. final-3a is the first layout of the RTL with
load enables on the payload registers, with the old tree settings; cts-3 and final-3 have buffers from
BUFx8 up and clusters of 32 (commit 027f674). final-3's slacks are the flow's own, from its final reports.

final-4a and final-4 fill the rows with decap cells after the ECO; final-4a also had them ahead of detailed
routing, which left one violation. final-4's routed database is final-3's. grid-1 to grid-5 change only the
power grid, which moves cells and wires, so their slacks differ from final-4's. final-5 is grid-4's grid
committed (d4171a8) and built on the pinned 8 threads; its DEF is grid-4's. clock-1 to clock-3 change only
the clock tree's layers, the M8 straps or the tree's skew bound, on 4 threads; their overflow and router
violations were not read into this table. clock-4 builds the clock tree of SLVT buffers and root gates
with clusters of 40 um; final-6 is clock-4's flow committed and built on the pinned 8 threads, with
clock-4's DEF byte for byte. rel-1.0 is the release run of e64725b, which rebuilt final-6's DEF byte for
byte; its slacks are sign-off's (setup at SS, hold at FF). power-1 and power-2 are the first layouts of release 1.1's RTL;
power-2 differs only in the ECO's SRAM tap rule, and only its ECO stage was run again. power-3 to power-5
change how SRAM clock taps are chosen (``power_recovery``, The delay-line pair's tap): power-4's change to
the ECO was not kept, so no commit rebuilds it, and power-5 is the release 1.1 layout. Their overflow,
router violations and area were not read into this table. rel-1.1 is the release run of 26ccc4b, which
rebuilt power-5's DEF byte for byte, as the whole sign-off run of 7fb80e4 (``signoff_power5``) had; its
slacks are sign-off's (setup at SS, hold at FF) and its DRC column is sign-off's router violations. final-4 was built again from
4a07015 on a new machine with the same figures, and its whole sign-off run is ``signoff_final4``.

dual-1 is the whole sign-off run of 6b35d3c, whose bench counts the vote latency in dual mode from the later
voting copy. It reused the build folder of the bc1b1b9 run, whose layout stages make found up to date, so its
DEF is mend-5's; its slacks are sign-off's (setup at SS, hold at FF) and its verdict is SIGNOFF OPEN, with the
vote latency goal open (``signoff_dual_latency``).
