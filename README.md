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

Release 1.0 is **signed off** at commit e64725b: `make release` from a fresh
clone of that commit printed SIGNOFF PASS at the release bars (29 checks
passed, 5 not applicable), and every own check passed on the same build
(`runs/release_1_0.rst`). At this project's releases "signed off" means
both: sign-off's `--release` verdict is SIGNOFF PASS, and every own check
passes on the same build.

Release 1.1, which lowers the standard-cell power (idle 4.16 mW against
5.89 mW, full load 42.56 mW against 44.07 mW at TT), is **signed off** at
commit 26ccc4b: `make release` from a fresh clone of that commit printed
SIGNOFF PASS at the release bars (29 checks passed, 5 not applicable), and
every own check passed on the same build (`runs/release_1_1.rst`; Release
1.1 below).

Release 1.2, which mends nine faults of the function seen at the ports
(`runs/function_faults.rst`), is **signed off** at commit 8d0eb6d: `make
release` from a fresh clone of that commit printed SIGNOFF PASS at the
release bars (29 checks passed, 5 not applicable), and every own check
passed on the same build (`runs/release_1_2.rst`; Release 1.2 below). Its
figures are in the table below. Its vote latency figure leaves dual mode
out. Counted from the later voting copy, as the bench now counts it, dual
mode without the core of the largest offset misses the requirement's five
cycles. The miss is open in `signoff/pending`, so no later release passes
the release bars until it is closed.

![layout](doc/layout.png)

The picture is mend-5, the release 1.2 layout (`make layout-picture`);
release 1.1's power-5 is drawn at d56db0b and release 1.0's final-6 at
e64725b.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and integration rules in
[doc/interface.rst](doc/interface.rst), the unit contract in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst), the testbench in
[doc/verification.rst](doc/verification.rst) and the notes for the SoC
team in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from mend-5, the layout of release 1.2 (the RTL of
93766c3 with the frozen pins), through two runs: the whole sign-off run with
`--record` from a fresh clone of bc1b1b9 (`runs/signoff_mend5.rst`) and the
release run from a fresh clone of 8d0eb6d (`runs/release_1_2.rst`), which
rebuilt the same DEF. Both printed SIGNOFF PASS, and the release run agreed with the whole run's record in all of its figures. The vote latency row comes from a third
run on the same layout, dual-1, the whole run of 6b35d3c, whose bench counts dual
mode from the later voting copy (`runs/signoff_dual_latency.rst`): it printed
SIGNOFF OPEN, with every check passed but that goal, and wrote the same
22 figures as the bc1b1b9 run. The SRAM clock lead is an aim of 25 ps,
reported for every SRAM pin, and the latency check fails a pin only at a
lead of 0 ps or less (specification, Clock tree). Release 1.0's and 1.1's
figures are in their sections below.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 889 ps | met in both modes at SS, TT and FF; worst +21.4 ps (func, SS, `m_cdready` into the count of owed CD beats) | whole run and release run on mend-5 |
| hold, both modes, every corner | 0 ps | met; worst +8.1 ps (FF, the `c_wdata` input into core C's W beat register) | whole run and release run on mend-5 |
| clock skew at SS | 80 ps | 64.0 ps (whole tree; 6.2 to 58.2 ps within a branch) | whole run on mend-5, `make clock-latency` and release run |
| insertion delay at SS | 350 ps | 307.1 ps | whole run on mend-5, `make clock-latency` and release run |
| SRAM clock pins ahead of their writers | above 0 ps, aim 25 ps | 18.6 to 29.7 ps | whole run on mend-5, `make clock-latency` and release run |
| hold buffers | under 10% of cell area | 7.20% | whole run on mend-5, `make cell-mix` and release run |
| SLVT cells | at most 25% | 1.12% (1,122 of 100,446 cells) | whole run on mend-5, `make cell-mix` and release run |
| standard-cell idle power | at most 15% of full load; release 1.1's 4.7 mW idle and 44.07 mW full load | 10.7% (4.21 mW idle, 39.33 mW full load at TT) | whole run on mend-5, `make idle-power` and release run |
| total power with SRAMs | (estimate) | 163.6 mW in sign-off's workload with the SRAMs at the stated 4 mW and 2 mW; 123.3 mW full load and 88.2 mW idle by `make idle-power` | whole run on mend-5 |
| static IR drop per rail | 2.5% | 1.73% VDD, 2.40% VSS | whole run and release run on mend-5 |
| DRC and LVS | clean | pass (135,313 DRC markers in 14 rules that stock blocks break, by rule in `runs/signoff_mend5.rst`; LVS traces metal and vias to the cells' pins, as the kit has no LVS deck) | whole run and release run on mend-5 |
| clocks and constraints | clean | pass in both modes: port skew 22.3 ps at SS in func mode (limit 44.45 ps), clock slew 36.2 ps at TT (60 ps), no unconstrained port or endpoint, 21 exceptions each with its reason and its paths | whole run and release run on mend-5 |
| write beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, whole run and release run |
| read beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, whole run and release run |
| AR and AW beats per 1,000 cycles, one of each sent in every cycle | at least 1000 each (one voted beat per cycle per channel) | 1000 and 1000 | bench `test=address_pairs` (extra bench), the simulator on bf175f6 |
| vote latency | at most 5 cycles | **missed in dual mode** without the core of the largest configured offset: 4 + that offset less the larger voting offset cycles after the later voting copy (one more for a W beat released with its AW), 21 in the twelve runs (`test=faults`, 0/16/32 with core C dropped) and 36 at 0/0/32 (`test=dual_latency`); listed in `signoff/pending`. Met elsewhere: 4 over the whole workload run, its start included, leaving out the cycles in which a channel could not take the beat (Verification, Vote latency) | whole run dual-1 of 6b35d3c on mend-5 (`bench_max_vote_latency_cycles` 21, `bench_vote_latency_cycles` 4); `test=dual_latency` in the simulator on 6b35d3c |
| resynchronization | at most 2,500 cycles | 2,422 | bench `test=resync`, whole run and release run |
| cells | planned 72,845 (the frozen netlist; 50,000 was the first estimate), at most 100,000 | 73,072 at synthesis (24,810 flops, 24 SRAMs, 1,543 clock gates); 100,446 instances routed, taps, fillers and decap cells aside | whole run on mend-5 |
| starting utilization | 53% | 53.0% at the floorplan, 58.8% routed | floorplan of the frozen netlist; whole run on mend-5 |
| outline, fixed at RTL freeze | near square, at most 1:1.2; die at most 86,280 um2 | core 282.906 x 282.960 um, die 293.706 x 293.760 um (86,279 um2) | floorplan of the frozen netlist |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 with the extra bench of 24 runs (26 of 30 and 15 of 20 by the twelve bench runs alone in the release run; 25 of 30 in the whole run on bc1b1b9, before `resets` took the timeouts run's losses and two runs were added) | dual-1; release run (twelve runs); whole run |
| coverage | 90% of lines and branches | 99.3% of lines, 99.4% of branches (97.00% and 97.22% by the twelve bench runs alone in the release run) | whole run and dual-1; release run (twelve runs) |

The latency leaves out the cycles in which a beat waits for its channel.
At the workload's start the cores keep up to 28 reads open against 24 table
entries, so voted ARs wait for an entry, and counted with those cycles a
beat reaches `m_` up to 22 cycles after its latest copy. This is no miss:
the requirements fix the table's size, and a beat held by the table is held
as one behind a low `m_` ready is. In dual mode a beat is released at the
slot of the largest configured offset, which keeps the grant return and the
three release schedules aligned (Microarchitecture, Voter and egress), so
with the core of that offset dropped every voted beat misses the five
cycles. Moving the slot at a mode change would need the grants stopped and
the schedules emptied in mid-traffic, and the beats already sent at the
change would still be late. The miss is open in `signoff/pending`.

mend-5 is the layout of release 1.2: the RTL of 93766c3, the power grid of
d4171a8, the clock tree of clock-4 and the SRAM clock taps of 01bfacc, with
the pins of release 1.0 placed from `flow/frozen_pins.txt`
(`runs/function_faults.rst`). `runs/signoff_mend5.rst` has the whole run's
verdict lines, worst paths, DRC markers by rule and latency report per
branch and per SRAM clock pin, and `runs/signoff.csv` its record as the
command wrote it. The twelve-run figures are those of the release run,
which judges the bench, mutants and coverage with the extra bench left out
(`doc/verification.rst`).

`TRACKER_ENTRIES` is 24: at 16 or 20 entries the vote latency reaches 27
and 11 cycles (`runs/tracker_entries.rst`), so the table stays at 24 though
a smaller one would bring the cell count nearer the first estimate of
50,000. The planned size, with the flops by unit, is in the specification
(Sizes and margins).

## Status

Open: the vote latency in dual mode without the core of the largest
configured offset, which misses the requirement's five cycles (Targets and
results). It is the one row of `signoff/pending`, and the whole run dual-1
on mend-5 (6b35d3c, `runs/signoff_dual_latency.rst`) printed SIGNOFF OPEN
with 27 checks passed, that goal open, and every own check passed and
refusing its bad input. The block is therefore not signed off past release
1.2, and `make release` cannot pass until the miss is closed.

Closed by the release run on mend-5 (`runs/release_1_2.rst`), after the
whole sign-off run with `--record` on the same layout
(`runs/signoff_mend5.rst`), and held in dual-1: every other target in the
table above, at every corner in both modes; the specification and
interface; both Murphi models with no open counterexample (`make model`,
about a minute); the full RTL with all 24 SRAMs; the testbench with twelve
runs and an extra bench of 24 more, all counted in dual-1; the constraints
by mode; scan with 16 chains and a flush simulation of the routed netlist;
the clock tree (insertion 307.1 ps against 350 ps); routing, the ECO stage
and the GDS; the hand-off views with their own check (`make views`); and
the integration notes. Releases 1.0 and 1.1 were closed by their own
release runs (`runs/release_1_0.rst`, `runs/release_1_1.rst`).

Weaknesses of the bench are listed in
[doc/verification.rst](doc/verification.rst), among them the mutants that
survive the default draw: three of 30 and four of 20 on release 1.2's RTL
with the extra bench (dual-1). The vote latency in dual mode is a
listed miss (Targets and results).

The RTL is frozen, and the outline with it: core 282.906 x 282.960 um, die
293.706 x 293.760 um (`flow/config.mk`). Later RTL changes need a reason
from a report, a review or a failing test. Three have been made since: the
core groups' payload registers load only with their handshake or valid,
because the idle-power check read 22.2% of full load (`runs/idle_power.rst`);
for release 1.1, the registers block and the ingress's grant history
are clocked only while they can change, because the idle power breakdown
of final-6 put most of the idle power in the free-running branch
(`runs/power_recovery.rst`); and, for release 1.2, the mends of nine
function faults seen at the ports, each for a run that failed on release
1.1's RTL (`runs/function_faults.rst`). The pins stay where release 1.1 put
them: the floorplan places them from `flow/frozen_pins.txt`.

## Release 1.0

| item | release 1.0 |
|---|---|
| commit built by the release run | e64725b (RTL, testbench, constraints, flow and sign-off configuration of 17e35f7) |
| layout | final-6 |
| verdict | SIGNOFF PASS at the release bars: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| own checks on the same build | clock latency, scan flush, cell mix and idle power passed, and each refused its bad input |
| thinnest margins | VSS drop 2.42% against 2.5%; hold +12.8 ps at FF into an SRAM write-data pin; setup +21.9 ps at SS on the `m_cdready` input path |
| record | `runs/release_1_0.rst` |

The hand-off views are built from a checkout of e64725b by `make gds views`:
the GDS, the abstract LEF, Liberty timing models at SS, TT and FF, the
final netlist and SPEF, the constraints of both modes, the pin order file
and a manifest of the commit and layout, in `build/flow/views`, checked by
`make views-check`. What they hold and how the SoC team uses them is in
[doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 keeps the function, outline and pins of 1.0 and lowers the
standard-cell power, idle first (specification, Power targets of release
1.1). The registers block's counters, log slots, pointers and settings and
the ingress's grant history are now clocked only while they can change
(DR-16 in [doc/design_review.rst](doc/design_review.rst)); where the power
went before and what each change gained is in `runs/power_recovery.rst`.
Release 1.0 stays buildable from e64725b.

| item | release 1.1 |
|---|---|
| commit built by the release run | 26ccc4b (RTL of ca65b15, flow of 01bfacc; testbench, constraints and sign-off configuration of release 1.0) |
| layout | power-5 |
| verdict | SIGNOFF PASS at the release bars: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; the record of the whole run on power-5 (`runs/signoff_power5.rst`) agreed in all 22 figures |
| own checks on the same build | clock latency, scan flush, cell mix and idle power (with the 4.7 mW and 44.07 mW bounds of release 1.1) passed, and each refused its bad input |
| thinnest margins | hold +6.1 ps at FF into an input of core B's W SRAM; VSS drop 2.40% against 2.5%; setup +23.1 ps at SS inside the voter |
| record | `runs/release_1_1.rst` |

Release 1.0 against release 1.1, each figure from its release run unless
another run is named (`runs/release_1_0.rst`, `runs/release_1_1.rst`):

| figure | release 1.0 (final-6) | release 1.1 (power-5) |
|---|---|---|
| idle standard-cell power at TT (target 4.7 mW) | 5.89 mW, `make idle-power` in the release run | 4.16 mW, `make idle-power` in the release run |
| full load at TT (target at most 44.07 mW) | 44.07 mW, release run | 42.56 mW, release run |
| leakage | 0.102 mW in the idle run, `make power-breakdown` on final-6; 3.2 mW with the SRAMs in sign-off's workload, whole run on final-6 | 0.105 mW in the idle run, `make power-breakdown` on power-5; 3.2 mW with the SRAMs in sign-off's workload, release run |
| total power with the SRAMs at the stated figures (estimate) | 165.2 mW in sign-off's workload, release run | 163.7 mW in sign-off's workload, release run |
| worst setup | +21.9 ps at SS, sign-off in the release run | +23.1 ps at SS, sign-off in the release run |
| worst hold | +12.8 ps at FF, sign-off in the release run | +6.1 ps at FF, sign-off in the release run |
| skew and insertion at SS | 51.4 ps and 301.7 ps, release run | 60.0 ps and 293.8 ps, release run |
| SRAM clock leads | 18.3 to 28.9 ps, release run | 11.2 to 28.6 ps, release run |
| hold buffers and SLVT | 8.82% and 1.14%, release run | 8.84% and 1.08%, release run |
| IR drop per rail | 1.72% VDD, 2.42% VSS, release run | 1.67% VDD, 2.40% VSS, release run |

Leakage by threshold voltage class and by unit, before and after, is in
`runs/power_recovery.rst`. The hand-off views of release 1.1 are built from
a checkout of 26ccc4b by `make gds views`, as for release 1.0.

## Release 1.2

Release 1.2 keeps the outline, pins and port rules of 1.1 and mends nine
faults of the function seen at the ports: stale bundles shown after an
offset grows, a resync started just after another, quiesce bursts of the
wrong length, the reset request with snoops open, W and CD beats up to
seven cycles late, AR and AW sharing one allocation a cycle, and three
faults of the tracker's timeouts (`runs/function_faults.rst`). Each has a
run of the testbench that fails on 1.1's RTL. Where a mend changes what the
ports show, the interface says the new rule: in quiesce `m_acready` stays
up while a read or write is open and then falls, and `sys_reset_req`
follows within 45 cycles at any snoop rate (Interface, Integration rules
for the SoC). Release 1.1 stays buildable from 26ccc4b.

| item | release 1.2 |
|---|---|
| commit built by the release run | 8d0eb6d (RTL of 93766c3, flow of bc1b1b9, testbench of 1c795c6) |
| layout | mend-5 |
| verdict | SIGNOFF PASS at the release bars: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; the record of the whole run on mend-5 (`runs/signoff_mend5.rst`) agreed in all 24 items |
| own checks on the same build | clock latency, scan flush, cell mix and idle power (with the 4.7 mW and 44.07 mW bounds of release 1.1) passed, and each refused its bad input |
| thinnest margins | hold +8.1 ps at FF from a `c_wdata` input; VSS drop 2.40% against 2.5%; setup +21.4 ps at SS from `m_cdready` |
| record | `runs/release_1_2.rst` |

Release 1.1 against release 1.2, each figure from its release run unless
another run is named (`runs/release_1_1.rst`, `runs/release_1_2.rst`):

| figure | release 1.1 (power-5) | release 1.2 (mend-5) |
|---|---|---|
| idle standard-cell power at TT (target 4.7 mW) | 4.16 mW | 4.21 mW |
| full load at TT (target at most 44.07 mW) | 42.56 mW | 39.33 mW |
| total power with the SRAMs at the stated figures (estimate) | 163.7 mW in sign-off's workload | 163.6 mW in sign-off's workload |
| worst setup | +23.1 ps at SS | +21.4 ps at SS |
| worst hold | +6.1 ps at FF | +8.1 ps at FF |
| skew and insertion at SS | 60.0 ps and 293.8 ps | 64.0 ps and 307.1 ps |
| SRAM clock leads | 11.2 to 28.6 ps | 18.6 to 29.7 ps |
| hold buffers and SLVT | 8.84% and 1.08% | 7.20% and 1.12% |
| IR drop per rail | 1.67% VDD, 2.40% VSS | 1.73% VDD, 2.40% VSS |
| cells at synthesis, routed | 72,853, 102,941 | 73,072, 100,446 |
| AR and AW sent together | every other cycle | 1000 and 1000 beats per 1,000 cycles (`test=address_pairs`, the simulator) |
| mutants by the twelve runs | 27 of 30, 16 of 20 | 26 of 30, 15 of 20 |
| coverage by the twelve runs | 97.09% and 97.36% | 97.00% and 97.22% |

The hand-off views of release 1.2 are built from a checkout of 8d0eb6d by
`make gds views`, as for the earlier releases.

## Test command

CI runs `.ci/run`, which calls

    make ci

This runs the sign-off command on the lock, design.json, every testbench run,
the mutants and coverage; the four-state reset check on the RTL and the
synthesized netlist (`make xcheck`, `xcheck-gates`) with its bad runs
(`xcheck-fails`); the idle-power check's bad inputs; the APB chains'
bad slave (`apb-chain-fails`, a broken copy of the slave that the run
`small_offsets` must refuse); and the flow through
placement with its checks: equivalence of the synthesized netlist with the
RTL and of the placed one with the synthesized, the floorplan and scan check
with its bad layout, and the sign-off command's early checks on the placed
layout.

`make signoff` rebuilds the layout to GDS, writes and checks the hand-off
views (`make views`, see [doc/integration.rst](doc/integration.rst)), runs
the whole sign-off with `--record` on 8 threads and then the project's own
checks on the final layout: `make own-checks` (clock latency per branch and
SRAM, the scan flush, the cell mix of hold buffers, SLVT cells and
utilization, and idle power, with release 1.1's bounds of 4.7 mW idle and 44.07 mW full
load) and `make own-checks-fail`, in which each of
them and the views' check refuse a bad input. The layout takes about five
minutes from RTL to GDS on 8 threads on the current machine, and the views
about three. `make signoff` on mend-5 took 1 hour 33 minutes (01:45 to
03:18), most of it in the constraint audit, which traces every port twice
on one thread per mode. `make release` does the same with sign-off's
release bars (`--release`, which writes no record and needs an empty
pending list) in `build/signoff_release`, and exits non-zero unless the
verdict is SIGNOFF PASS and every own check passes; it took 1 hour 22
minutes on 8d0eb6d.
Reports for the records: `make clock-corners` (clock arrivals at TT and
FF), `make sram-inputs` (hold buffers and slacks at the SRAM inputs),
`make model-clock` (the timing models' clock paths) and `make drc-markers`
(sign-off's DRC markers by rule). `make model` runs the two Murphi models
(outside CI).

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
| `doc/` | specification, interface, microarchitecture, design review, models, verification, integration notes |
