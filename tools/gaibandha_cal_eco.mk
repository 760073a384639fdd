# Tool commands of release 1.2 of gaibandha_cal (the functional ECO), included by the Makefile
# when DESIGN=gaibandha_cal_eco. Synthesis of the patched copy is the generic rule of tools.mk.

# Cone of the change in the reference netlist, written as data for the change stage
$(ECO_REFERENCE): $(BUILD)/reference/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/reference NETLIST=$(SYNTH_NETLIST) \
	    $(LAYPNR) -log $(BUILD)/reference/reference.log $(ECO_DIR)/reference.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/reference/reference.log; exit 1; }
	test -s $@

# Figures of the start database that the change is planned from
$(ECO_MEASURE): $(BUILD)/measure/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/measure START_DB=$(ECO_START_DB) REFERENCE=$(ECO_REFERENCE) \
	    $(LAYPNR) -log $(BUILD)/measure/measure.log $(ECO_DIR)/measure.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/measure/measure.log; exit 1; }
	test -s $@

# The change on the routed database
$(ECO_CHANGE_DB): $(BUILD)/change/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/change START_DB=$(ECO_START_DB) REFERENCE=$(ECO_REFERENCE) \
	    $(LAYPNR) -log $(BUILD)/change/change.log $(ECO_DIR)/change.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/change/change.log; exit 1; }
	test -s $@
