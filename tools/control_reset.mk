# Control reset stage of the levels that reset CONTROL to 0 by a change on their routed
# database (gaibandha_cal_eco, gaibandha_cal_x4), included by the Makefile. Each level names
# CONTROL_START_DB, CONTROL_DB and the stamp's inputs in its own make include.

.PHONY: control
control: $(CONTROL_DB)

$(CONTROL_DB): $(BUILD)/control/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/control START_DB=$(CONTROL_START_DB) \
	    $(LAYPNR) -log $(BUILD)/control/control.log eco/control_reset/change.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/control/control.log; exit 1; }
	test -s $@
