# Tool commands of the build, included by the Makefile

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -no_init -exit

# Synthesis
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -f $@
	$(GATESYN) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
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
