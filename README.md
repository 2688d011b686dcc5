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

The block is **not signed off**: the whole sign-off run on the routed hub
has open items, listed in `signoff/pending`. Figures name the run that
made them; runs are described in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 889 ps | setup met in both modes at SS, TT and FF; flow WNS +23.0 ps | whole sign-off run on final-1 (RTL of dc3b63b) |
| hold at SS and FF, both modes | 0 ps | func: -1.2 ps at FF on 5 ends; shift: -107 ps (clk-pclk crossings timed as one clock); both since addressed in the constraints and the ECO, not yet re-timed by sign-off | whole sign-off run on final-1 |
| placed WNS at SS, func (trial netlist) | -45 ps or better | +39.6 ps, TNS 0 (ideal clocks, scan flops, gates, 5% OCV, 27 ps) | place-5 (CI flow, commit ecfdb80) |
| clock skew at SS | 80 ps | 63.9 ps (worst branch, core C's gate) | final-1, `make clock-latency` |
| insertion delay at SS | 350 ps | 334.4 ps | final-1 |
| SRAM clock pins ahead of their writers | 20 to 30 ps | 12.2 to 34.2 ps; 10 of 24 outside | final-1 |
| hold buffers | under 10% of cell area | 6.13% | final-1, `make cell-mix` |
| SLVT cells | at most 25% | 0% | final-1 |
| standard-cell idle power | at most 15% of full load | not measured yet | |
| static IR drop per rail | 2.5% | not measured yet | |
| DRC and LVS | clean | DRC passes (markers only in rules that stock blocks break), LVS passes | whole sign-off run on final-1 |
| write beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload`, commit 4cacb71 |
| read beats per 1,000 cycles | at least 1000 | 1000 | bench `test=workload` |
| vote latency | at most 5 cycles | 4 | bench `test=workload` |
| resynchronization | at most 2,500 cycles | 2,422 | bench `test=resync` |
| cells | planned 50,000, at most 100,000 | 72,609 (24,795 flops, 24 SRAMs, 1,346 clock gates) | synthesis in CI, commit ecfdb80 |
| starting utilization | 53% | 53.0% at the floorplan, 57% placed, 58.2% routed | place-5, final-1 |
| outline, fixed at RTL freeze | near square, at most 1:1.2 | core 282.906 x 282.960 um, die 293.706 x 293.760 um (final-1 had 293.5 x 294.0) | floorplan of the frozen netlist |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (default draw) | CI, commit 5ebbb51 |
| coverage | 90% of lines and branches | 97.0% of lines, 97.2% of branches | CI, commit 4cacb71 |

`TRACKER_ENTRIES` is 24: at 16 or 20 entries the vote latency reaches 27
and 11 cycles (`runs/tracker_entries.rst`), so the table stays at 24 though
a smaller one would bring the cell count nearer 50,000.

## Status

Closed: the specification and interface, both Murphi models with no open
counterexample (`make model`, about two minutes), the full RTL with all 24
SRAMs, the testbench with twelve passing runs, the mutant bars, the
constraints by mode, coverage in CI, the flow through placement with its CI checks
(equivalence of synthesis with the RTL and of placement with synthesis,
the floorplan and scan check, the sign-off command's early checks), scan
stitching, the clock tree, routing, the ECO stage and a GDS.

Open, with figures in `signoff/pending`: hold in shift mode between the two
clock domains and 1.2 ps of functional hold at FF (fixes made, sign-off
timing of a new layout still to come); the SRAM clock lead; gate-level
simulation, power and IR drop, which the first whole run could not reach;
the checks that run did not finish (clocks, sdc, constrained, exceptions,
routing); the scan flush simulation; and idle power.

The RTL is frozen, and the outline with it: core 282.906 x 282.960 um, die
293.706 x 293.760 um (`flow/config.mk`). Later RTL changes need a reason
from a report, a review or a failing test.

## Test command

CI runs `.ci/run`, which calls

    make ci

This runs the sign-off command on the lock, design.json, every testbench run,
the mutants and coverage, then the flow through placement with its checks:
equivalence of the synthesized netlist with the RTL, the floorplan and scan
check, and the sign-off command's early checks on the placed layout.
`make model` runs the two Murphi models (outside CI), and `make signoff`
rebuilds the layout and runs the whole sign-off.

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
| `tb/` | testbench, core and interconnect models, SRAM models, known misses (`tb/pending`) |
| `model/` | reference model of the hub's function, Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items (`signoff/pending`) |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, microarchitecture, design review, models |
