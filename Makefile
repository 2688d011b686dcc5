# Build of tmr_hub: synthesis, floorplan and placement, and the checks that CI runs on them

include flow/config.mk

BUILD_DIR = build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/$(DESIGN_NAME).def
PLACED_DEF = $(BUILD_DIR)/place/$(DESIGN_NAME).def
PLACED_NETLIST = $(BUILD_DIR)/place/$(DESIGN_NAME).v

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMMON_SDC = constraints/$(DESIGN_NAME).common.sdc
FUNC_SDC = $(COMMON_SDC) constraints/$(DESIGN_NAME).func.sdc

export SDC_COMMON = $(CURDIR)/$(COMMON_SDC)
export SDC_FUNC = $(CURDIR)/constraints/$(DESIGN_NAME).func.sdc
export RESULTS_DIR = $(CURDIR)/$(BUILD_DIR)
export SYNTH_NETLIST_FILE = $(CURDIR)/$(SYNTH_NETLIST)

.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-fails ci-flow picture clean-flow FORCE

all: place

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
	$(call inputs_of,$(FLOORPLAN_DEF) flow/place.tcl flow/common.tcl $(FUNC_SDC) flow/config.mk)

include tools/tools.mk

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

ci-flow: synth place equivalence check-floorplan check-floorplan-fails early

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/doc/placement.png openroad -exit -no_splash flow/picture.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Sign-off's function checks: the lock, design.json, every bench run and the mutants
SIGNOFF_CI_OUT = build/signoff_ci
signoff-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants --out $(SIGNOFF_CI_OUT)

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# What CI runs on every landing
ci: signoff-function ci-flow

.PHONY: signoff-function model ci
