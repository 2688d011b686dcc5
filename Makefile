# Build of tmr_hub: synthesis, floorplan, placement, clock tree, routing, ECO and GDS, the checks that CI runs,
# and the whole sign-off run

include flow/config.mk

BUILD_DIR = build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/$(DESIGN_NAME).def
PLACED_DEF = $(BUILD_DIR)/place/$(DESIGN_NAME).def
PLACED_NETLIST = $(BUILD_DIR)/place/$(DESIGN_NAME).v
CTS_DB = $(BUILD_DIR)/cts/$(DESIGN_NAME).odb
ROUTED_DB = $(BUILD_DIR)/route/$(DESIGN_NAME).odb
FINAL_DIR = $(BUILD_DIR)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMMON_SDC = constraints/$(DESIGN_NAME).common.sdc
FUNC_SDC = $(COMMON_SDC) constraints/$(DESIGN_NAME).func.sdc

export SDC_COMMON = $(CURDIR)/$(COMMON_SDC)
export SDC_FUNC = $(CURDIR)/constraints/$(DESIGN_NAME).func.sdc
export RESULTS_DIR = $(CURDIR)/$(BUILD_DIR)
export SYNTH_NETLIST_FILE = $(CURDIR)/$(SYNTH_NETLIST)

.PHONY: all synth floorplan place cts route final gds equivalence early check-floorplan check-floorplan-fails ci-flow \
  picture layout-picture clean-flow FORCE

all: gds

# A stage is redone when the content of its inputs changes, not their dates: each stage depends on a
# list of its inputs' checksums, which is rewritten only when a checksum differs.
define inputs_of
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(BUILD_DIR)/synth.inputs
FLOORPLAN_INPUTS = $(BUILD_DIR)/floorplan.inputs
PLACE_INPUTS = $(BUILD_DIR)/place.inputs

$(SYNTH_INPUTS): FORCE
	$(call inputs_of,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) flow/config.mk)

$(FLOORPLAN_INPUTS): $(SYNTH_NETLIST) FORCE
	$(call inputs_of,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl flow/common.tcl $(FUNC_SDC) flow/config.mk)

$(PLACE_INPUTS): $(FLOORPLAN_DEF) FORCE
	$(call inputs_of,$(FLOORPLAN_DEF) flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(FUNC_SDC) flow/config.mk)

CTS_INPUTS = $(BUILD_DIR)/cts.inputs
ROUTE_INPUTS = $(BUILD_DIR)/route.inputs
FINAL_INPUTS = $(BUILD_DIR)/final.inputs

$(CTS_INPUTS): $(PLACED_DEF) FORCE
	$(call inputs_of,$(PLACED_DEF) flow/cts.tcl flow/sram_clocks.tcl flow/clock_nets.tcl flow/common.tcl flow/clock_cells.tcl $(FUNC_SDC) flow/config.mk)

$(ROUTE_INPUTS): $(CTS_DB) FORCE
	$(call inputs_of,$(CTS_DB) flow/route.tcl flow/common.tcl flow/clock_cells.tcl $(FUNC_SDC) flow/config.mk)

$(FINAL_INPUTS): $(ROUTED_DB) FORCE
	$(call inputs_of,$(ROUTED_DB) flow/eco.tcl flow/sram_clock_eco.tcl flow/clock_nets.tcl flow/common.tcl flow/clock_cells.tcl $(FUNC_SDC) flow/config.mk)

include tools/tools.mk
include tools/netlist_sim.mk

synth: $(SYNTH_NETLIST)
	python3 flow/count_cells.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/cell_count.rpt

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF)

# Floorplan, power grid and scan flops
$(FLOORPLAN_DEF): $(FLOORPLAN_INPUTS)
	mkdir -p $(BUILD_DIR)/floorplan
	$(RUN_LAYOUT) -log $(BUILD_DIR)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null || (tail -30 $(BUILD_DIR)/floorplan/floorplan.log; exit 1)
	$(call check_layout_log,$(BUILD_DIR)/floorplan/floorplan.log)

# Timing-driven global placement and legalization
$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACE_INPUTS)
	mkdir -p $(BUILD_DIR)/place
	$(RUN_LAYOUT) -log $(BUILD_DIR)/place/place.log flow/place.tcl > /dev/null || (tail -30 $(BUILD_DIR)/place/place.log; exit 1)
	$(call check_layout_log,$(BUILD_DIR)/place/place.log)
	python3 flow/path_summary.py $(BUILD_DIR)/place/setup.rpt --count 40 > $(BUILD_DIR)/place/worst_paths.rpt
	grep -E '^(worst slack|tns)' $(BUILD_DIR)/place/place.log

cts: $(CTS_DB)

route: $(ROUTED_DB)

final: $(FINAL_DEF)

gds: $(FINAL_GDS)

# Clock tree, SRAM clock taps and repair on the propagated clocks
$(CTS_DB): $(CTS_INPUTS)
	mkdir -p $(BUILD_DIR)/cts
	$(RUN_LAYOUT) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl > /dev/null || (tail -30 $(BUILD_DIR)/cts/cts.log; exit 1)
	$(call check_layout_log,$(BUILD_DIR)/cts/cts.log)
	grep -E '^(SRAM clock taps|worst slack|tns)' $(BUILD_DIR)/cts/cts.log

# Global route, repair, fillers and detailed route; global routing must end without overflow
$(ROUTED_DB): $(ROUTE_INPUTS)
	mkdir -p $(BUILD_DIR)/route
	$(RUN_LAYOUT) -log $(BUILD_DIR)/route/route.log flow/route.tcl > /dev/null || (tail -30 $(BUILD_DIR)/route/route.log; exit 1)
	$(call check_layout_log,$(BUILD_DIR)/route/route.log)
	grep -E '^(worst slack|tns)' $(BUILD_DIR)/route/route.log

# ECO on the routed database, then the final views and the timing on extracted parasitics
$(FINAL_DEF) $(FINAL_DB) $(FINAL_NETLIST) &: $(FINAL_INPUTS)
	mkdir -p $(FINAL_DIR)
	$(RUN_LAYOUT) -log $(FINAL_DIR)/eco.log flow/eco.tcl > /dev/null || (tail -30 $(FINAL_DIR)/eco.log; exit 1)
	$(call check_layout_log,$(FINAL_DIR)/eco.log)
	test ! -s $(FINAL_DIR)/drc.rpt || (echo 'router violations left in $(FINAL_DIR)/drc.rpt'; head -20 $(FINAL_DIR)/drc.rpt; exit 1)
	python3 flow/path_summary.py $(FINAL_DIR)/setup.rpt --count 40 > $(FINAL_DIR)/worst_paths.rpt
	grep -E '^(worst slack|tns)' $(FINAL_DIR)/eco.log

# GDS: the final DEF with the cells' layouts. The SRAMs have no layout in the platform and stay black boxes.
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	python3 flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram7_.*' --out $@

include tools/xcheck.mk

# Four-state simulation in which no control output of the hub may be unknown in or after reset
XCHECK_DIR = build/xcheck
XCHECK_BENCH = $(wildcard tb/macros/*.v) tb/xcheck_tb.sv
XCHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# The platform ships only RVT models. The LVT cells behave alike, so the models are copied under the LVT names.
$(XCHECK_DIR)/cells_lvt.v: $(XCHECK_CELL_MODELS)
	test -n "$(XCHECK_CELL_MODELS)"
	mkdir -p $(XCHECK_DIR)
	sed -E 's/\b(\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_L/g' $(XCHECK_CELL_MODELS) > $@

xcheck: $(XCHECK_DIR)/cells_lvt.v
	printf '%s\n' $(RTL_FILES) $(XCHECK_DIR)/cells_lvt.v $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/rtl.f > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -40 $(XCHECK_DIR)/rtl.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

# The same bench on the synthesized netlist
xcheck-gates: $(SYNTH_NETLIST) $(XCHECK_DIR)/cells_lvt.v
	printf '%s\n' $(XCHECK_CELL_MODELS) $(XCHECK_DIR)/cells_lvt.v $(SYNTH_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/gates.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/gates.f > $(XCHECK_DIR)/gates.log 2>&1 || { tail -40 $(XCHECK_DIR)/gates.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_DIR)/gates.log

# The check must refuse the m_ valids without their reset, sys_error without its reset, and a run whose
# registers start at 0
xcheck-fails: $(XCHECK_DIR)/cells_lvt.v
	mkdir -p $(XCHECK_DIR)/bad
	sed "/m_valid <= 1'b0;/d" rtl/hub_skid.sv > $(XCHECK_DIR)/bad/hub_skid.sv
	sed "/sys_error <= 1'b0;/d" rtl/hub_mode_ctrl.sv > $(XCHECK_DIR)/bad/hub_mode_ctrl.sv
	! cmp -s rtl/hub_skid.sv $(XCHECK_DIR)/bad/hub_skid.sv
	! cmp -s rtl/hub_mode_ctrl.sv $(XCHECK_DIR)/bad/hub_mode_ctrl.sv
	printf '%s\n' $(subst rtl/hub_skid.sv,$(XCHECK_DIR)/bad/hub_skid.sv,$(RTL_FILES)) \
	  $(XCHECK_DIR)/cells_lvt.v $(XCHECK_BENCH) > $(XCHECK_DIR)/bad/skid.f
	printf '%s\n' $(subst rtl/hub_mode_ctrl.sv,$(XCHECK_DIR)/bad/hub_mode_ctrl.sv,$(RTL_FILES)) \
	  $(XCHECK_DIR)/cells_lvt.v $(XCHECK_BENCH) > $(XCHECK_DIR)/bad/mode.f
	printf '%s\n' $(RTL_FILES) $(XCHECK_DIR)/cells_lvt.v $(XCHECK_BENCH) > $(XCHECK_DIR)/bad/zero.f
	if $(XCHECK_SIM) -f $(XCHECK_DIR)/bad/skid.f > $(XCHECK_DIR)/bad/skid.log 2>&1; then \
	  echo "the check passed m_ valids without reset"; exit 1; fi
	grep 'XCHECK FAIL m_arvalid is unknown .* in reset' $(XCHECK_DIR)/bad/skid.log
	if $(XCHECK_SIM) -f $(XCHECK_DIR)/bad/mode.f > $(XCHECK_DIR)/bad/mode.log 2>&1; then \
	  echo "the check passed sys_error without reset"; exit 1; fi
	grep 'XCHECK FAIL sys_error is unknown .* after reset' $(XCHECK_DIR)/bad/mode.log
	if $(XCHECK_SIM) $(XCHECK_REGISTERS_AT_ZERO) -f $(XCHECK_DIR)/bad/zero.f > $(XCHECK_DIR)/bad/zero.log 2>&1; then \
	  echo "the check passed a run with registers at 0"; exit 1; fi
	grep 'XCHECK FAIL .* not four-state' $(XCHECK_DIR)/bad/zero.log
	echo "the unknown-value check refused all three bad runs"

.PHONY: xcheck xcheck-gates xcheck-fails

include tools/bench_sim.mk

# The APB chains at the end of small_offsets must fail on a slave that starts an access only where apb_psel
# rises, and so misses a setup phase that follows an access phase with apb_psel held high. The same run
# with the unchanged slave must pass first, and the first two errors must be the chain's.
APB_CHAIN_DIR = build/apb_chain
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
APB_CHAIN_BENCH = $(XCHECK_DIR)/cells_lvt.v $(wildcard tb/macros/*.v) $(BENCH_FILES)

apb-chain-fails: $(XCHECK_DIR)/cells_lvt.v
	rm -rf $(APB_CHAIN_DIR) && mkdir -p $(APB_CHAIN_DIR)
	# patch refuses to write behind the build folder's link, so the copy comes from its output
	patch -s -o - rtl/hub_apb.sv tests/cases/bad_apb_slave.patch > $(APB_CHAIN_DIR)/hub_apb.sv
	! cmp -s rtl/hub_apb.sv $(APB_CHAIN_DIR)/hub_apb.sv
	printf '%s\n' $(RTL_FILES) $(APB_CHAIN_BENCH) > $(APB_CHAIN_DIR)/good.f
	printf '%s\n' $(subst rtl/hub_apb.sv,$(APB_CHAIN_DIR)/hub_apb.sv,$(RTL_FILES)) $(APB_CHAIN_BENCH) > $(APB_CHAIN_DIR)/bad.f

	# unchanged slave
	$(BENCH_SIM) -f $(APB_CHAIN_DIR)/good.f +test=small_offsets > $(APB_CHAIN_DIR)/good.log 2>&1 || \
	  { tail -20 $(APB_CHAIN_DIR)/good.log; exit 1; }
	if grep -q '^ERROR' $(APB_CHAIN_DIR)/good.log || ! grep -qx 'BENCH PASS' $(APB_CHAIN_DIR)/good.log; then \
	  grep -m5 '^ERROR' $(APB_CHAIN_DIR)/good.log; echo "small_offsets failed with the unchanged slave"; exit 1; fi

	# broken slave
	$(BENCH_SIM) -f $(APB_CHAIN_DIR)/bad.f +test=small_offsets > $(APB_CHAIN_DIR)/bad.log 2>&1 || \
	  { tail -20 $(APB_CHAIN_DIR)/bad.log; exit 1; }
	if ! grep -qx 'BENCH FAIL' $(APB_CHAIN_DIR)/bad.log; then \
	  echo "small_offsets passed a slave that misses a held setup phase"; exit 1; fi
	grep -m2 '^ERROR' $(APB_CHAIN_DIR)/bad.log > $(APB_CHAIN_DIR)/first_errors.txt
	cat $(APB_CHAIN_DIR)/first_errors.txt
	head -1 $(APB_CHAIN_DIR)/first_errors.txt | grep -q 'APB: no pready within [0-9]* pclk cycles for a read of 0x00c' || \
	  { echo "the first error is not the chain's missing pready"; exit 1; }
	tail -1 $(APB_CHAIN_DIR)/first_errors.txt | grep -q 'write then read: chain of 12 transfers aborted' || \
	  { echo "the second error is not the aborted chain"; exit 1; }
	echo "the APB chains refused the slave that misses a held setup phase"

.PHONY: apb-chain-fails

include tools/power_sim.mk

# Idle standard-cell power as a share of full load, from gate-level runs of the bench on the final layout
POWER_DIR = build/power_share
POWER_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(wildcard tb/macros/*.v)
# Release 1.1 at TT: idle a fifth below release 1.0's 5.89 mW, full load no higher than its 44.07 mW
POWER_BOUNDS = --max-idle-mw 4.7 --max-full-mw 44.07
idle-power: $(FINAL_DB) $(FINAL_NETLIST)
	mkdir -p $(POWER_DIR)
	python3 scripts/power_share.py --netlist $(FINAL_NETLIST) --models $(POWER_MODELS) --layout $(FINAL_DB) \
	  --spef $(FINAL_DIR)/$(DESIGN_NAME).spef --sdc $(FUNC_SDC) --simulator '$(POWER_SIM)' \
	  --simulator-activity '$(POWER_SIM_ACTIVITY)' --router '$(POWER_LAYOUT)' --work $(POWER_DIR)/runs $(POWER_BOUNDS) \
	  > $(POWER_DIR)/idle_power.rpt; status=$$?; cat $(POWER_DIR)/idle_power.rpt; exit $$status

# The same check must refuse an idle run as busy as the workload, and a report whose pins lack activity
idle-power-fails:
	mkdir -p $(POWER_DIR)
	if python3 scripts/power_share.py --reports tests/cases/bad_power_busy_idle.rpt tests/cases/bad_power_busy_idle.rpt \
	  > $(POWER_DIR)/bad_busy_idle.log; then echo "the idle-power check passed a busy idle run"; exit 1; fi
	grep -q "^FAIL idle share" $(POWER_DIR)/bad_busy_idle.log
	if python3 scripts/power_share.py --reports tests/cases/bad_power_busy_idle.rpt tests/cases/bad_power_unannotated.rpt \
	  > $(POWER_DIR)/bad_unannotated.log; then echo "the idle-power check passed an unannotated report"; exit 1; fi
	grep -q "^FAIL annotation idle" $(POWER_DIR)/bad_unannotated.log
	if python3 scripts/power_share.py --reports tests/cases/bad_power_busy_idle.rpt tests/cases/bad_power_idle_high.rpt \
	  $(POWER_BOUNDS) > $(POWER_DIR)/bad_idle_high.log; then echo "the idle-power check passed power above the bounds"; exit 1; fi
	grep -q "^FAIL idle power: 5.19 mW, above 4.70 mW" $(POWER_DIR)/bad_idle_high.log
	grep -q "^FAIL full-load power: 44.77 mW, above 44.07 mW" $(POWER_DIR)/bad_idle_high.log
	! grep -q "^FAIL idle share" $(POWER_DIR)/bad_idle_high.log
	echo "the idle-power check refused all three bad inputs"

.PHONY: idle-power idle-power-fails

# Where the power of the idle and workload runs goes: by group, clock branch, threshold voltage class and unit,
# and the instances that toggle while idle. Reads the activity that idle-power wrote.
power-breakdown: $(FINAL_DB) $(FINAL_NETLIST)
	for run in idle workload; do \
	  test -s $(POWER_DIR)/runs/$$run.pins.saif || { echo "no activity of the $$run run: make idle-power first"; exit 1; }; \
	  LAYOUT=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef ACTIVITY=$(POWER_DIR)/runs/$$run.pins.saif SCOPE=tmr_hub_tb/dut \
	    INSTANCES=$(POWER_DIR)/$$run.instances.tsv $(RUN_LAYOUT) -log $(POWER_DIR)/$$run.breakdown.log \
	    scripts/power_breakdown.tcl > /dev/null || exit 1; \
	  grep -q '^INSTANCES WRITTEN' $(POWER_DIR)/$$run.breakdown.log || { echo "$$run: no instance power written"; exit 1; }; \
	  ! grep -q '^INSTANCE MISSING' $(POWER_DIR)/$$run.breakdown.log || { echo "$$run: instances missing"; exit 1; }; done
	python3 scripts/power_breakdown.py --run idle=$(POWER_DIR)/idle.instances.tsv --run workload=$(POWER_DIR)/workload.instances.tsv \
	  --netlist $(FINAL_NETLIST) > $(POWER_DIR)/power_breakdown.rpt; status=$$?; cat $(POWER_DIR)/power_breakdown.rpt; exit $$status

.PHONY: power-breakdown

# Hand-off views for chip integration: the abstract, the pin order and a timing model a corner from the final
# layout, the constraints of each mode, and copies of the GDS, netlist and parasitics. Each corner and each mode
# has a session of its own.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK_DIR = $(BUILD_DIR)/views_work
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).pins $(DESIGN_NAME).v $(DESIGN_NAME).spef \
  $(foreach mode,$(VIEW_MODES),$(DESIGN_NAME).$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib)
VIEW_SCRIPTS = flow/views.tcl flow/views_sdc.tcl flow/views_readback.tcl flow/pin_order.tcl flow/common.tcl scripts/views_manifest.py \
  scripts/check_views.py

# The netlist, parasitics and one mode's written constraints, read back without the database, must give the
# worst slacks of the session that wrote the constraints: $(1) mode, $(2) constraints, $(3) log name
define view_readback
log=$(VIEWS_WORK_DIR)/$(3); \
  VIEW_SDC=$(2) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) $(RUN_LAYOUT) -log $$log.log flow/views_readback.tcl > /dev/null && \
  $(call check_layout_log,$$log.log) && grep -E '^worst slack' $$log.log > $$log.slack && \
  test "$$(wc -l < $$log.slack)" -eq 2 && grep -E '^worst slack' $(VIEWS_WORK_DIR)/sdc_$(1).log | cmp -s - $$log.slack
endef

# The layout that the final database holds, as runs/ names it; the manifest pairs it with the database's inputs
LAYOUT_NAME ?= mend-5
views: $(FINAL_GDS) $(FINAL_DB) $(FINAL_NETLIST) $(VIEW_SCRIPTS) $(COMMON_SDC) $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN_NAME).$(mode).sdc)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK_DIR) && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_WORK_DIR)/views_$$corner.log; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_WORK_DIR=$(CURDIR)/$(VIEWS_WORK_DIR) \
	    $(RUN_LAYOUT) -log $$log flow/views.tcl > /dev/null || { tail -30 $$log; exit 1; }; \
	  $(call check_layout_log,$$log) || exit 1; \
	  grep -E '^worst slack' $$log | sed "s/^/$$corner: /"; done
	for mode in $(VIEW_MODES); do \
	  log=$(VIEWS_WORK_DIR)/sdc_$$mode.log; \
	  VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) $(RUN_LAYOUT) -log $$log flow/views_sdc.tcl > /dev/null || { tail -30 $$log; exit 1; }; \
	  $(call check_layout_log,$$log) || exit 1; \
	  grep -E '^worst slack' $$log | sed "s/^/$$mode ss: /"; done
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DIR)/$(DESIGN_NAME).spef $(VIEWS_DIR)
	for mode in $(VIEW_MODES); do \
	  $(call view_readback,$$mode,$(CURDIR)/$(VIEWS_DIR)/$(DESIGN_NAME).$$mode.sdc,readback_$$mode) || \
	    { echo "$$mode: the timing read back from the views differs from the layout's"; exit 1; }; \
	  sed "s/^/$$mode read back: /" $(VIEWS_WORK_DIR)/readback_$$mode.slack; done
	for view in $(VIEW_FILES); do test -s $(VIEWS_DIR)/$$view || { echo "view $$view is missing or empty"; exit 1; }; done
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --files $(VIEW_FILES) --layout-name $(LAYOUT_NAME) \
	  --layout $(FINAL_DB) --layout-inputs $(FINAL_INPUTS) > $(VIEWS_DIR)/MANIFEST
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory views-check

# Own check of the built views: outline, supply and blocked layers, pins against each Liberty and the netlist,
# pin sides, the pin order file, clock arcs at every corner, and the manifest
VIEWS_CHECK = python3 scripts/check_views.py --interface doc/interface.rst --config flow/config.mk \
  $(foreach mode,$(VIEW_MODES),--sdc constraints/$(DESIGN_NAME).$(mode).sdc)
views-check:
	$(VIEWS_CHECK) --def $(FINAL_DEF) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --pins $(VIEWS_DIR)/$(DESIGN_NAME).pins \
	  --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  --manifest $(VIEWS_DIR)/MANIFEST > $(VIEWS_WORK_DIR)/views_check.rpt; \
	  status=$$?; cat $(VIEWS_WORK_DIR)/views_check.rpt; exit $$status

# The same check must refuse typed-in bad views, each for its own reason
BAD_VIEW_RULES = lef_size lef_blocked supply_layers liberty_pins netlist_pins pin_sides pin_order clock_arcs manifest
views-check-fails:
	mkdir -p $(BUILD_DIR)/bad
	if $(VIEWS_CHECK) --def tests/cases/bad_views.def --lef tests/cases/bad_views.lef --pins tests/cases/bad_views.pins \
	  --netlist tests/cases/bad_views.v --liberty ss=tests/cases/bad_views_ss.lib --liberty tt=tests/cases/bad_views_ss.lib \
	  --liberty ff=tests/cases/bad_views_ff.lib --manifest tests/cases/bad_views.manifest > $(BUILD_DIR)/bad/views.log; then \
	  echo "the views check passed bad views"; exit 1; fi
	for rule in $(BAD_VIEW_RULES); do grep -q "^FAIL $$rule:" $(BUILD_DIR)/bad/views.log || \
	  { cat $(BUILD_DIR)/bad/views.log; echo "the views check missed $$rule"; exit 1; }; done
	echo "the views check refused the bad views on: $(BAD_VIEW_RULES)"

# The readback must refuse constraints that are not the ones the layout was timed with
views-readback-fails:
	test -s $(VIEWS_WORK_DIR)/sdc_func.log
	rm -f $(VIEWS_WORK_DIR)/bad_readback.*
	if $(call view_readback,func,$(CURDIR)/tests/cases/bad_views_func.sdc,bad_readback); then \
	  echo "the readback passed constraints other than the written ones"; exit 1; fi
	test "$$(wc -l < $(VIEWS_WORK_DIR)/bad_readback.slack)" -eq 2
	echo "the readback refused other constraints: $$(tr '\n' ' ' < $(VIEWS_WORK_DIR)/bad_readback.slack)"

.PHONY: views views-check views-check-fails views-readback-fails

# Own checks on the final layout: clock latency per branch and SRAM, scan flush, cell mix
ARRIVALS = $(FINAL_DIR)/clock_arrivals.tsv
clock-latency: $(FINAL_DB)
	LAYOUT=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef ARRIVALS=$(ARRIVALS) \
	  $(RUN_LAYOUT) -log $(FINAL_DIR)/clock_arrivals.log scripts/clock_arrivals.tcl > /dev/null
	python3 scripts/clock_latency.py $(ARRIVALS) > $(FINAL_DIR)/clock_latency.rpt; \
	  status=$$?; cat $(FINAL_DIR)/clock_latency.rpt; exit $$status

SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(wildcard tb/macros/*.v)
scan-flush: $(FINAL_NETLIST)
	python3 scripts/scan_flush.py --netlist $(FINAL_NETLIST) --models $(SCAN_MODELS) --chains $(SCAN_CHAINS) \
	  --simulator '$(NETLIST_SIM)' --work $(BUILD_DIR)/scan_flush > $(FINAL_DIR)/scan_flush.rpt; \
	  status=$$?; cat $(FINAL_DIR)/scan_flush.rpt; exit $$status

CELL_MIX_LEF = $(LEF_FILES)
cell-mix: $(FINAL_DEF)
	python3 scripts/check_cell_mix.py --def $(FINAL_DEF) --lef $(CELL_MIX_LEF) > $(FINAL_DIR)/cell_mix.rpt; \
	  status=$$?; cat $(FINAL_DIR)/cell_mix.rpt; exit $$status

own-checks: clock-latency scan-flush cell-mix idle-power

# Each own check must refuse a bad input, each for its own reason
own-checks-fail: $(FINAL_NETLIST) idle-power-fails views-check-fails views-readback-fails
	mkdir -p $(BUILD_DIR)/bad
	for case in hold_share:hold_buffer_share slvt_share:slvt_share utilization:utilization; do \
	  name=$${case%%:*}; rule=$${case##*:}; \
	  if python3 scripts/check_cell_mix.py --def tests/cases/bad_$$name.def --lef $(CELL_MIX_LEF) > $(BUILD_DIR)/bad/$$name.log; \
	  then echo "the cell mix check passed bad_$$name"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $(BUILD_DIR)/bad/$$name.log || { echo "the cell mix check missed $$rule"; exit 1; }; done
	if python3 scripts/clock_latency.py tests/cases/bad_clock_arrivals.tsv > $(BUILD_DIR)/bad/clock.log; \
	  then echo "the latency check passed a bad tree"; exit 1; fi
	grep -q "u_w_fifo.*: arrival 300.0 ps, lead 0.0 ps" $(BUILD_DIR)/bad/clock.log
	grep -q "^FAIL branch clk free-running: skew 95.0 ps" $(BUILD_DIR)/bad/clock.log
	grep -q "u_even_ram.*  5.0   -20.0  ok" $(BUILD_DIR)/bad/clock.log
	if python3 scripts/scan_flush.py --netlist $(FINAL_NETLIST) --models $(SCAN_MODELS) --chains $(SCAN_CHAINS) \
	  --simulator '$(NETLIST_SIM)' --expect tests/cases/bad_scan_chains.txt --work $(BUILD_DIR)/scan_flush_bad \
	  > $(BUILD_DIR)/bad/scan.log; \
	  then echo "the scan flush passed a wrong chain"; exit 1; fi
	grep -q "MISMATCH chain 3" $(BUILD_DIR)/bad/scan.log
	echo "every own check refused its bad input"

# The whole sign-off run on the routed hub, then the own checks. One run at a time: it takes about 36 GB.
SIGNOFF_OUT = build/signoff_full
SIGNOFF_THREADS = 8
signoff: $(FINAL_GDS) $(FINAL_DB) views
	status=0; \
	  signoff run signoff/$(DESIGN_NAME).toml --record -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) > $(BUILD_DIR)/signoff.log 2>&1 || status=1; \
	  tail -40 $(BUILD_DIR)/signoff.log; \
	  grep -q '^SIGNOFF PASS ' $(BUILD_DIR)/signoff.log || status=1; \
	  $(MAKE) -k own-checks || status=1; \
	  $(MAKE) own-checks-fail || status=1; \
	  exit $$status

# The release bars on a fresh build: nothing may be open, and the record is not written. Only SIGNOFF PASS
# with every own check passing on the same build is a signed-off release.
RELEASE_OUT = build/signoff_release
release: $(FINAL_GDS) $(FINAL_DB) views
	status=0; \
	  signoff run signoff/$(DESIGN_NAME).toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_OUT) > $(BUILD_DIR)/release.log 2>&1 || status=1; \
	  tail -60 $(BUILD_DIR)/release.log; \
	  grep -q '^SIGNOFF PASS ' $(BUILD_DIR)/release.log || status=1; \
	  $(MAKE) -k own-checks || status=1; \
	  $(MAKE) own-checks-fail || status=1; \
	  echo "release exit $$status"; exit $$status

# Clock arrivals at TT and FF for the integration notes. The limits hold at SS only, so a FAIL line here is
# information; a report that did not come out is an error.
clock-corners: $(FINAL_DB)
	for corner in TT FF; do \
	  LAYOUT=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef ARRIVAL_CORNER=$$corner ARRIVALS=$(FINAL_DIR)/clock_arrivals_$$corner.tsv \
	    $(RUN_LAYOUT) -log $(FINAL_DIR)/clock_arrivals_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  python3 scripts/clock_latency.py --corner $$corner $(FINAL_DIR)/clock_arrivals_$$corner.tsv \
	    > $(FINAL_DIR)/clock_latency_$$corner.rpt; \
	  grep -q '^clock latency: ' $(FINAL_DIR)/clock_latency_$$corner.rpt || exit 1; \
	  sed -n '1,11p' $(FINAL_DIR)/clock_latency_$$corner.rpt; done

.PHONY: clock-corners

# Clock pin load and clock tree paths of the timing models, for the integration notes
model-clock:
	python3 scripts/model_clock_paths.py $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: model-clock

# SRAM inputs: clock lead, hold buffers and the worst slacks, one corner a session
sram-inputs: $(FINAL_DB) $(FINAL_NETLIST)
	for corner in FF SS; do \
	  LAYOUT=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef SLACK_CORNER=$$corner SLACKS=$(FINAL_DIR)/sram_slacks_$$corner.tsv \
	    $(RUN_LAYOUT) -log $(FINAL_DIR)/sram_slacks_$$corner.log scripts/sram_slacks.tcl > /dev/null || exit 1; done
	-$(MAKE) --no-print-directory clock-latency > /dev/null
	test $(FINAL_DIR)/clock_latency.rpt -nt $(FINAL_DB) || { echo "no clock latency report of this layout"; exit 1; }
	python3 scripts/sram_inputs.py --netlist $(FINAL_NETLIST) --latency $(FINAL_DIR)/clock_latency.rpt \
	  --slacks $(FINAL_DIR)/sram_slacks_FF.tsv $(FINAL_DIR)/sram_slacks_SS.tsv | tee $(FINAL_DIR)/sram_inputs.rpt

.PHONY: sram-inputs

# Sign-off's DRC markers by rule, and those on the power grid's via arrays
drc-markers: $(FINAL_DEF)
	python3 scripts/drc_markers.py --def $(FINAL_DEF) --markers $(SIGNOFF_OUT)/drc/violations.txt

.PHONY: drc-markers

# Sign-off's constraint and tap checks on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out build/signoff_early > $(BUILD_DIR)/early.log 2>&1; \
	  echo "exit $$?" >> $(BUILD_DIR)/early.log; cat $(BUILD_DIR)/early.log; grep -qE '^SIGNOFF (PARTIAL|PASS) ' $(BUILD_DIR)/early.log

# Floorplan and scan targets of the placed layout
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --limits signoff/$(DESIGN_NAME).limits.toml

# The same check must refuse a layout that breaks the floorplan rules, each for its own reason
BAD_FLOORPLAN_RULES = outline macro_orientation macro_clock_pins_B macro_channel macro_halo pin_sides pin_layers scan_flops supply_layers
check-floorplan-fails:
	mkdir -p $(BUILD_DIR)
	if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --config flow/config.mk \
	  --limits signoff/$(DESIGN_NAME).limits.toml > $(BUILD_DIR)/bad_floorplan.log; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	for rule in $(BAD_FLOORPLAN_RULES); do grep -q "^FAIL $$rule:" $(BUILD_DIR)/bad_floorplan.log || \
	  { echo "the floorplan check missed $$rule"; exit 1; }; done
	echo "the floorplan check refused the bad layout on: $(BAD_FLOORPLAN_RULES)"

ci-flow: synth xcheck-gates place equivalence check-floorplan check-floorplan-fails early

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/doc/placement.png openroad -exit -no_splash flow/picture.tcl

layout-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/doc/layout.png STAGE=final openroad -exit -no_splash flow/picture.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Sign-off's function checks: the lock, design.json, every bench run, the mutants and coverage
SIGNOFF_CI_OUT = build/signoff_ci
signoff-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# What CI runs on every landing
ci: signoff-function xcheck xcheck-fails apb-chain-fails idle-power-fails ci-flow

.PHONY: signoff-function model ci signoff release own-checks own-checks-fail clock-latency scan-flush cell-mix
