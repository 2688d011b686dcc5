# Flow settings for tmr_hub, by stage, in the names of the OpenROAD flow scripts

FLOW_HOME ?= /opt/orfs/flow
export DESIGN_NAME = tmr_hub
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram7_64x256 fakeram7_128x64 fakeram7_256x32

# Synthesis
export CORNER = WC
export SYNTH_THREADS = 8
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx1_* ICGx3_* ICGx5* ICGx6* ICGx8* ICGx2p67DC* ICGx4DC*

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1
# Outline fixed at RTL freeze: 53% of cells plus macros over the core for the frozen netlist
# (12,269 um2 of cells, 30,157 um2 of macros), core 282.906 x 282.960 um, die 293.706 x 293.760 um
export CORE_ROWS = 1048
export CORE_SITES = 5239
export CORE_MARGIN = 5.4
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_CHANNEL = 20
export MACRO_STACK_GAP = 4.32
export MACRO_COUNTS = fakeram7_64x256:18 fakeram7_128x64:4 fakeram7_256x32:2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_SUPPLY_LAYER = M1
export MAX_SUPPLY_LAYER = M9

# Power grid
export PDN_TCL = flow/pdn.tcl

# Scan
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SRAM_CLOCK_LEAD = 25
export PLACE_THREADS = 8
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
export PLACE_REPAIR_TIMING = 1
export ROOT_GATE_RISE = 6
export ROOT_GATE_PITCH = 3

# Clock tree
# The tree's buffers and the five root gates are SLVT, and the tree builder may size the clock gates of
# synthesis into SLVT too; every repair after it is barred from SLVT. BUFx8 left the list because on final-5
# it drove trunks of up to 120 um at 39 ps a stage, and clusters are held to 40 um, the span of nine leaves
# in ten there (run clock-4).
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_GATE = ICGx4_ASAP7_75t_SL
export SLVT_CELLS = *_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 40
export CTS_TRUNK_LAYERS = M5-M7
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SRAM_CLOCK_TOLERANCE = 4
export SRAM_TAP_REACH = 120
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5
export HOLD_BUFFER_PERCENT = 20

# Routing
# The filler placer fills beside each cell with its own implant, so the SLVT tree needs SLVT fillers too.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
# After the ECO the rows are filled with decap cells, largest first, and half-site fillers close the last gaps.
# Routing keeps the half-site fillers only, because decap cells ahead of detailed routing left a cut spacing
# violation on V5 that rerouting did not clear (run final-4a).
export ECO_FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
                        FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                        DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
export DETAILED_ROUTE_ITERATIONS = 64
export ECO_ROUNDS = 3
export ECO_HOLD_MARGIN = 15

# SRAM clock taps again on the routed tree, in the ECO (flow/sram_clock_eco.tcl)
export SRAM_ECO_ROUNDS = 6
export SRAM_ECO_REACH = 30
export SRAM_TAP_WIRE_DELAY = 0.3
# With the tree in SLVT, five SRAM clock pins came 6 to 16 ps later than aimed, behind LVT tap buffers that
# no size in the list made faster. SLVT sizes up to BUFx12f gain 9 to 13 ps there (run clock-4).
export SRAM_ECO_BUFFERS = BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                          BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SRAM_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export SRAM_DELAY_STEP = 15
