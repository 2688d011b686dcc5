# Tools behind the flow's steps. The Makefile includes this file and names no tool itself.

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# Layout steps run OpenROAD commands in the router, one session a step
RUN_LAYOUT = laypnr -exit -no_splash -threads $(PLACE_THREADS)

# Messages that fail a layout step: an object that the constraints name and the design lacks, an exception
# that covers nothing, and an endpoint that no constraint reaches
LAYOUT_LOG_FAILS = STA-[0-9]+\] .* not found|STA-0471|There (is|are) [0-9]+ unconstrained endpoint
check_layout_log = ! grep -E '$(LAYOUT_LOG_FAILS)' $(1)

# Synthesis
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Equivalence in two steps: the synthesized netlist against the RTL, then the placed netlist (scan flops,
# port buffers and repairs) against the synthesized one with scan_en held at 0. The checker refuses inputs
# that lie in its working folder or behind a link, so each job runs in the real build folder with its inputs
# one level down.
EQ_DIR = $(realpath $(BUILD_DIR))/eqcheck
EQ_CLOCKS = [clk, pclk]
EQ_SED = sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|" \
  -e 's|@CLOCKS@|$(EQ_CLOCKS)|' -e 's|@THREADS@|$(SYNTH_THREADS)|'
equivalence: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/synth/in $(EQ_DIR)/placed/in
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/synth/in/hints
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/synth/in/ref.v \
	  --findings $(EQ_DIR)/synth/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/synth/ref.log 2>&1 || (tail -20 $(EQ_DIR)/synth/ref.log; exit 1)
	# Open values of the RTL (x, undriven nets) may take any value in the netlist, as the reference's findings ask.
	if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/synth/in/findings.txt; then \
	  grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/synth/in/findings.txt | head -5; \
	  echo "golden_x: dont_care" > $(EQ_DIR)/golden_x; else echo "golden_x: free" > $(EQ_DIR)/golden_x; fi
	$(EQ_SED) -e "s|^golden_x:.*|$$(cat $(EQ_DIR)/golden_x)|" tools/eqcheck.job > $(EQ_DIR)/synth/job.yaml
	cd $(EQ_DIR)/synth && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -1 eqcheck.log; echo "RTL against synthesis: exit $$status"; exit $$status
	# The stitched chains drive scan_out, which the synthesized netlist feeds straight from scan_in, so
	# both sides lose those outputs; scan_en is held at 0 by the job.
	python3 tools/drop_outputs.py $(SYNTH_NETLIST) $(EQ_DIR)/placed/in/synth.v --top $(DESIGN_NAME) --port scan_out
	python3 tools/drop_outputs.py $(PLACED_NETLIST) $(EQ_DIR)/placed/in/placed.v --top $(DESIGN_NAME) --port scan_out
	$(EQ_SED) tools/eqcheck_placed.job > $(EQ_DIR)/placed/job.yaml
	cd $(EQ_DIR)/placed && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -1 eqcheck.log; echo "synthesis against placement: exit $$status"; exit $$status

EQ_LIBS = $(foreach vt,R L,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

empty :=
space := $(empty) $(empty)
comma := ,
