# TMR hub

`tmr_hub` is the triple-modular-redundancy voter and resynchronization hub of
a radiation-tolerant spacecraft SoC. It sits between one cluster of three
64-bit cores and the coherent interconnect. The cores run one program at
staggered offsets of 0 to 32 cycles; every request, write beat and snoop
response is voted two out of three before it leaves the cluster, and all
that comes back is replayed to each core at its own offset. A core that
disagrees is dropped, the cluster runs on in dual mode, and the core is
restored from the other two over its state port and rejoins the vote. The
block is built flat in ASAP7 at 1.125 GHz with 24 SRAM macros.

![layout](doc/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and integration rules in
[doc/interface.rst](doc/interface.rst), the unit contract in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Targets and results

The block is **not signed off**. The whole sign-off run on the routed hub
(final-3, RTL of 3393077, flow of 027f674) passed every check that it
printed, timing in both modes at every corner among them. It was stopped
after three hours and forty minutes in its constraint audit, so its clock,
constraint, LVS, routing, drop and record checks were not printed. Open items stand in `signoff/pending` with
their figures. Figures name the run that made them; runs are described in
`runs/`, and `runs/signoff_final3.rst` has the verdicts and worst paths.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 889 ps | setup met in both modes at SS, TT and FF; worst +23.0 ps (func, SS) | sign-off on final-3 |
| hold, both modes, every corner | 0 ps | met; worst +13.6 ps (func, FF, into an SRAM write-data pin) | sign-off on final-3 |
| clock skew at SS | 80 ps | 57.3 ps (whole tree, set by core B's gated branch) | final-3, `make clock-latency` |
| insertion delay at SS | 350 ps | 331.1 ps | final-3, `make clock-latency` |
| SRAM clock pins ahead of their writers | 20 to 30 ps | 5 of 24 outside, 16.6 to 32.2 ps | final-3, `make clock-latency` |
| hold buffers | under 10% of cell area | 7.61% | final-3, `make cell-mix` |
| SLVT cells | at most 25% | 0% | final-3, `make cell-mix` |
| standard-cell idle power | at most 15% of full load | 12.5% (5.24 mW idle, 41.75 mW full load at TT) | final-3, `make idle-power` |
| total power with SRAMs | (estimate) | 125.8 mW full load, 89.2 mW idle, with the SRAMs at the stated 4 mW and 2 mW | final-3, `make idle-power` |
| static IR drop per rail | 2.5% | not printed (power check passed) | sign-off on final-3 |
| DRC and LVS | clean | DRC passes (markers only in rules that stock blocks break); LVS not printed, passed on final-1 | sign-off on final-3 |
| write beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, sign-off on final-3 |
| read beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload` |
| vote latency | at most 5 cycles | 4 | bench `test=workload` |
| resynchronization | at most 2,500 cycles | 2,422 | bench `test=resync` |
| cells | planned 50,000, at most 100,000 | 72,845 at synthesis (24,795 flops, 24 SRAMs, 1,541 clock gates); 100,804 instances routed, taps and fillers aside | synthesis of 3393077; final-3 |
| starting utilization | 53% | 53.0% at the floorplan, 57% placed, 58.8% routed | place-6, final-3 |
| outline, fixed at RTL freeze | near square, at most 1:1.2 | core 282.906 x 282.960 um, die 293.706 x 293.760 um | floorplan of the frozen netlist |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (default draw); with `--seed 2` 23 of 30 (a miss) and 16 of 20 | sign-off, commit 5ddddcf |
| coverage | 90% of lines and branches | 99.1% of lines, 99.1% of branches (97.1% and 97.3% by the twelve bench runs alone) | sign-off, commit 5ddddcf |

`TRACKER_ENTRIES` is 24: at 16 or 20 entries the vote latency reaches 27
and 11 cycles (`runs/tracker_entries.rst`), so the table stays at 24 though
a smaller one would bring the cell count nearer 50,000.

## Status

Closed: the specification and interface, both Murphi models with no open
counterexample (`make model`, about two minutes), the full RTL with all 24
SRAMs, the testbench with twelve runs and an extra bench of five more, the
constraints by mode, scan with 16 chains and a flush simulation of the routed
netlist, the clock tree, routing, the ECO stage, the GDS and the hand-off
views (`make views`), and the project's own checks listed below.

Open, with figures in `signoff/pending`: the checks that the whole run on
final-3 did not print (clocks, sdc, constrained, exceptions, LVS, routing,
drop, goals and its record in `runs/signoff.csv`); 5 of 24 SRAM clock pins
outside the 20-30 ps lead; and the mutant draw with `--seed 2`, which
catches 23 of 30 against 26. Weaknesses of the bench are listed in
[doc/verification.rst](doc/verification.rst).

The RTL is frozen, and the outline with it: core 282.906 x 282.960 um, die
293.706 x 293.760 um (`flow/config.mk`). Later RTL changes need a reason
from a report, a review or a failing test. One has been made since: the
core groups' payload registers load only with their handshake or valid,
because the idle-power check read 22.2% of full load (`runs/idle_power.rst`).

## Test command

CI runs `.ci/run`, which calls

    make ci

This runs the sign-off command on the lock, design.json, every testbench run,
the mutants and coverage; the four-state reset check on the RTL and the
synthesized netlist (`make xcheck`, `xcheck-gates`) with its bad runs
(`xcheck-fails`); the idle-power check's bad inputs; and the flow through
placement with its checks: equivalence of the synthesized netlist with the
RTL and of the placed one with the synthesized, the floorplan and scan check
with its bad layout, and the sign-off command's early checks on the placed
layout.

`make signoff` rebuilds the layout to GDS, writes the hand-off views, runs
the whole sign-off and then the project's own checks on the final layout:
`make own-checks` (clock latency per branch and SRAM, the scan flush, the
cell mix of hold buffers, SLVT cells and utilization, and idle power) and
`make own-checks-fail`, in which each of them refuses a bad input. A whole
sign-off run takes about two and a half hours and up to 36 GB here.
`make model` runs the two Murphi models (outside CI).

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst). The flow also uses the ASAP7 platform of
the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), KLayout, Verilator
and rumur (Debian package `rumur`, for `make model`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the hub, one module per file |
| `tb/` | testbench, core and interconnect models, SRAM models, four-state reset bench |
| `model/` | reference model of the hub's function, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each own check must refuse |
| `signoff/` | sign-off configuration, the specification's limits, open items (`signoff/pending`) |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, microarchitecture, design review, models |
