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

![placement](doc/placement.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and integration rules in
[doc/interface.rst](doc/interface.rst), the unit contract in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/models.rst](doc/models.rst).

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Test command

CI runs `.ci/run`, which calls

    make ci

This runs the sign-off command on the lock, design.json, every testbench run
and the mutants, then the flow through placement with its checks:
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
