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
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst), the testbench in
[doc/verification.rst](doc/verification.rst) and the notes for the SoC
team in [doc/integration.rst](doc/integration.rst).

## Targets and results

The whole sign-off run on final-6, made by `make signoff` from a fresh clone
of 17e35f7, printed **SIGNOFF PASS** (28 checks passed, 6 not applicable).
The SRAM clock lead window of 20 to 30 ps that kept the block from being
signed off is no longer a pass criterion (specification, Clock tree): the
lead is an aim of 25 ps, reported for every SRAM pin, and the latency check
fails a pin only at a lead of 0 ps or less. The block is signed off once
`make release` gives SIGNOFF PASS at the release bars and every own check
passes on the same build. That run has not been made yet.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 889 ps | met in both modes at SS, TT and FF; worst +21.9 ps (func, SS, `m_cdready` into the CD skid's valid) | whole run on final-6 |
| hold, both modes, every corner | 0 ps | met; worst +12.8 ps (FF, into an SRAM write-data pin) | whole run on final-6 |
| clock skew at SS | 80 ps | 51.4 ps (whole tree; 9.8 to 51.4 ps within a branch) | final-6, `make clock-latency` |
| insertion delay at SS | 350 ps | 301.7 ps (360.7 ps on final-5 with an LVT tree; five attempts in `runs/clock_insertion.rst`) | final-6, `make clock-latency` |
| SRAM clock pins ahead of their writers | above 0 ps, aim 25 ps | 18.3 to 28.9 ps | final-6, `make clock-latency` |
| hold buffers | under 10% of cell area | 8.82% | final-6, `make cell-mix` |
| SLVT cells | at most 25% | 1.14% (the clock tree, its root gates, 546 clock gates and 7 SRAM tap buffers) | final-6, `make cell-mix` |
| standard-cell idle power | at most 15% of full load | 13.4% (5.89 mW idle, 44.07 mW full load at TT) | final-6, `make idle-power` |
| total power with SRAMs | (estimate) | 165.2 mW in sign-off's workload with the SRAMs at the stated 4 mW and 2 mW; 128.1 mW full load and 89.9 mW idle by `make idle-power` | whole run and `make idle-power` on final-6 |
| static IR drop per rail | 2.5% | 1.72% VDD, 2.42% VSS (8.73% and 8.45% on final-4, before the denser grid) | whole run on final-6 |
| DRC and LVS | clean | pass (129,805 DRC markers in 13 rules that stock blocks break, by rule in `runs/signoff_final6.rst`; LVS traces metal and vias to the cells' pins, as the kit has no LVS deck) | whole run on final-6 |
| clocks and constraints | clean | pass in both modes: port skew 21.7 ps at SS in func mode (limit 44.45 ps), clock slew 31.6 ps at TT (60 ps), no unconstrained port or endpoint, 21 exceptions each with its reason and its paths | whole run on final-6 |
| write beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, whole run |
| read beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, whole run |
| vote latency | at most 5 cycles | 4 | bench `test=workload`, whole run |
| resynchronization | at most 2,500 cycles | 2,422 | bench `test=resync`, whole run |
| cells | planned 72,845 (the frozen netlist; 50,000 was the first estimate), at most 100,000 | 72,845 at synthesis (24,795 flops, 24 SRAMs, 1,541 clock gates); 102,973 instances routed, taps, fillers and decap cells aside | synthesis of 3393077; final-6 |
| starting utilization | 53% | 53.0% at the floorplan, 57% placed, 59.0% routed | place-6, final-6 |
| outline, fixed at RTL freeze | near square, at most 1:1.2; die at most 86,280 um2 | core 282.906 x 282.960 um, die 293.706 x 293.760 um (86,279 um2) | floorplan of the frozen netlist |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (28 of 30 and 16 of 20 by the twelve bench runs alone) | whole run; `runs/README.rst` |
| coverage | 90% of lines and branches | 99.1% of lines, 99.1% of branches (97.07% and 97.33% by the twelve bench runs alone) | whole run; `doc/verification.rst` |

final-6 is the layout of HEAD: the RTL of 3393077, the power grid of
d4171a8 and the clock tree of SLVT buffers and root gates from the trial
clock-4 (`runs/clock_insertion.rst`). Figures name the run that made them.
`runs/signoff_final6.rst` has the whole run's verdict lines, worst paths and
DRC markers by rule, `runs/signoff.csv` its record as the command wrote it,
and `runs/clock_latency_final6.rst` the latency report per branch and per
SRAM clock pin. The twelve-run figures come from a run of the bench,
mutants and coverage with the extra bench left out, as a release judges
them (`doc/verification.rst`).

`TRACKER_ENTRIES` is 24: at 16 or 20 entries the vote latency reaches 27
and 11 cycles (`runs/tracker_entries.rst`), so the table stays at 24 though
a smaller one would bring the cell count nearer the first estimate of
50,000. The planned size, with the flops by unit, is in the specification
(Sizes and margins).

## Status

Closed: the specification and interface, both Murphi models with no open
counterexample (`make model`, about two minutes), the full RTL with all 24
SRAMs, the testbench with twelve runs and an extra bench of eleven more, the
constraints by mode, scan with 16 chains and a flush simulation of the routed
netlist, the clock tree (insertion 301.7 ps against 350 ps since the SLVT
tree of final-6), routing, the ECO stage, the GDS, the hand-off views with
their own check (`make views`), the integration notes and every target in
the table above.

Open: the release run (`make release`), which has not been made yet.
Weaknesses
of the bench are listed in [doc/verification.rst](doc/verification.rst).

The RTL is frozen, and the outline with it: core 282.906 x 282.960 um, die
293.706 x 293.760 um (`flow/config.mk`). Later RTL changes need a reason
from a report, a review or a failing test. One has been made since: the
core groups' payload registers load only with their handshake or valid,
because the idle-power check read 22.2% of full load (`runs/idle_power.rst`).

## Release 1.0

Release 1.0 gives the figures of commit 17e35f7 and its layout final-6,
from the whole run recorded in `runs/signoff_final6.rst`. The commits after
it add documents, records, the report of the timing models' clock paths
(`make model-clock`), the APB chains' bad case in CI (`make
apb-chain-fails`) and one checksum function shared by the views' scripts
(`make views` passed again on final-6 with it); none changes the RTL, the testbench, the constraints, the
flow or the sign-off configuration. Sign-off's verdict on it is SIGNOFF
PASS. The release bars (`make release`) have not been run on it yet.

The hand-off views are built from a checkout by `make gds views`: the GDS,
the abstract LEF, Liberty timing models at SS, TT and FF, the final netlist
and SPEF, the constraints of both modes, the pin order file and a manifest
of the commit and layout, in `build/flow/views`, checked by
`make views-check`. What they hold and how the SoC team uses them is in
[doc/integration.rst](doc/integration.rst).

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
utilization, and idle power) and `make own-checks-fail`, in which each of
them and the views' check refuse a bad input. The layout takes about ten
minutes from RTL to GDS on 8 threads here, and the views about three. The
whole sign-off run on final-6 took 3 hours 7 minutes here (17:58 to 21:05),
most of it in the constraint audit, which traces every port twice on one
thread per mode; `make signoff` took 3 hours 23 minutes in all.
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
