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

# Final database, DEF and netlist of the routed design
$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(FINAL_DIR) START_DB=$(ROUTE_DB) \
	    $(LAYPNR) -log $(FINAL_DIR)/finish.log flow/finish.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	test -s $@
