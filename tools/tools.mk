# Tool commands of the build, included by the Makefile

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -no_init -exit

# Synthesis
# The script's synthesize is wrapped to also write the stages, which guide the equivalence
# check and leave the netlist as it is.
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	$(GATESYN) -e 'rename synthesize synthesize_once' \
	    'proc synthesize {args} {synthesize_once -stages $$::env(SYNTH_DIR)/stages {*}$$args}' \
	    'source tools/synth.tcl' > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-04)' $(BUILD)/synth/synth.log || true
	test -s $@

# Floorplan, macros, pins, scan flops and power grid
$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/floorplan NETLIST=$(SYNTH_NETLIST) \
	    $(LAYPNR) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	test -s $@

# Placement
$(PLACE_DB): $(BUILD)/place/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/place START_DB=$(FLOORPLAN_DB) \
	    $(LAYPNR) -log $(BUILD)/place/place.log flow/place.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }
	test -s $@

# Clock trees and repair behind them
$(CTS_DB): $(BUILD)/cts/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/cts START_DB=$(PLACE_DB) \
	    $(LAYPNR) -log $(BUILD)/cts/cts.log flow/cts.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	test -s $@

# Global and detailed routing
$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/route START_DB=$(CTS_DB) \
	    $(LAYPNR) -log $(BUILD)/route/route.log flow/route.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/route/route.log; exit 1; }
	test -s $@

# ECO on the routed database
$(ECO_DB): $(BUILD)/eco/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/eco START_DB=$(ROUTE_DB) \
	    $(LAYPNR) -log $(BUILD)/eco/eco.log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	test -s $@

# Final database, DEF and netlist of the routed design
$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(FINAL_DIR) START_DB=$(ECO_DB) \
	    $(LAYPNR) -log $(FINAL_DIR)/finish.log flow/finish.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	test -s $@

# Liberty models, one session a corner, and the LEF abstract with the slow one
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) flow/views.tcl
	rm -f $@
	VIEW_CORNER=$* START_DB=$(FINAL_DB) \
	    $(LAYPNR) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	test -s $@

# Checks of the routed design for continuous integration
.PHONY: ci_check
ci_check:
	@mkdir -p $(BUILD)/ci
	STAGE_DIR=$(BUILD)/ci START_DB=$(ROUTE_DB) \
	    $(LAYPNR) -log $(BUILD)/ci/ci_check.log flow/ci_check.tcl > /dev/null 2>&1; \
	    status=$$?; grep -E '^(FAIL|pending|note|setup|hold|ci_check|Error)' $(BUILD)/ci/ci_check.log; exit $$status
