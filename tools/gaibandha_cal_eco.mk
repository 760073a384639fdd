# Tool commands of release 1.2 of gaibandha_cal (the functional ECO), included by the Makefile
# when DESIGN=gaibandha_cal_eco. Synthesis of the patched copy is the generic rule of tools.mk.

# Cone of the change in the reference netlist, written as data for the change stage
$(ECO_REFERENCE): $(BUILD)/reference/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/reference NETLIST=$(ELEMENT_SYNTH_NETLIST) \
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

# Golden netlist of the equivalence proof
# Release 1.1's synthesized netlist with the change made at netlist level (golden.tcl). Outside
# the change it is the synthesis that the routed netlist comes from, so the routed netlist is
# proved against it register by register in seconds, and the patched RTL against it with
# release 1.1's synthesis stages as hints. Against the patched synthesis, whose multipliers of
# the element update differ in structure, 129 points were still open after 900 s.
RELEASED_SYNTH_NETLIST := build/gaibandha_cal/synth/gaibandha_cal.v
RELEASED_STAGES := build/gaibandha_cal/synth/stages
ECO_GOLDEN_DIR := $(BUILD)/golden
ECO_GOLDEN := $(ECO_GOLDEN_DIR)/$(DESIGN).v
GOLDEN_INPUTS := $(ECO_DIR)/settings.tcl flow/settings.tcl $(ECO_DIR)/cone.tcl $(ECO_DIR)/golden.tcl \
    eco/control_reset/reset_clear.tcl

$(RELEASED_SYNTH_NETLIST):
	$(MAKE) synth DESIGN=gaibandha_cal

.PHONY: eco_golden
eco_golden: $(ECO_GOLDEN)

$(ECO_GOLDEN_DIR)/inputs.sha256: $(RELEASED_SYNTH_NETLIST) $(ECO_REFERENCE) FORCE
	$(call stamp,$(RELEASED_SYNTH_NETLIST) $(ECO_REFERENCE) $(GOLDEN_INPUTS) $(KIT_FILES))

$(ECO_GOLDEN): $(ECO_GOLDEN_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(ECO_GOLDEN_DIR) NETLIST=$(RELEASED_SYNTH_NETLIST) REFERENCE=$(ECO_REFERENCE) \
	    $(LAYPNR) -log $(ECO_GOLDEN_DIR)/golden.log $(ECO_DIR)/golden.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_GOLDEN_DIR)/golden.log; exit 1; }
	test -s $@

# Equivalence of the ECO
# The patched synthesis (the ECO's reference) against the patched RTL, the golden netlist
# against the patched RTL, then the last netlist (LAST_STAGE) against the golden one.
.PHONY: equivalence_eco
equivalence_eco: equivalence_synth $(ECO_GOLDEN) $(LAST_NETLIST)
	@test -f $(RELEASED_STAGES)/hints.lec \
	    || { echo "eqcheck: no stages in $(RELEASED_STAGES), make synth DESIGN=gaibandha_cal"; exit 1; }
	rm -rf $(EQCHECK_DIR)/golden
	mkdir -p $(EQCHECK_DIR)/golden/in
	cp $(EQCHECK_DIR)/reference/reference.v $(EQCHECK_DIR)/reference/reference.v.boxes $(EQCHECK_DIR)/golden/in/
	cp -r $(RELEASED_STAGES) $(EQCHECK_DIR)/golden/in/stages
	$(call strip_scan_out,$(ECO_GOLDEN),$(EQCHECK_DIR)/golden/in/$(DESIGN).v)
	$(call run_eqcheck,$(EQCHECK_DIR)/golden,tools/eqcheck_rtl.yaml,$(ECO_GOLDEN) equals the patched RTL)
	rm -rf $(EQCHECK_DIR)/final
	mkdir -p $(EQCHECK_DIR)/final/in
	cp $(EQCHECK_DIR)/golden/in/$(DESIGN).v $(EQCHECK_DIR)/final/in/synthesized.v
	$(call strip_scan_out,$(LAST_NETLIST),$(EQCHECK_DIR)/final/in/$(DESIGN).v)
	$(call run_eqcheck,$(EQCHECK_DIR)/final,$(EQCHECK_NETLIST_JOB),$(LAST_NETLIST) equals the golden netlist)

# Release 1.1's own synthesized netlist, which keeps the rounding, taken for the golden one:
# the proof against the patched RTL must find it different (exit 1).
.PHONY: equivalence_eco_bad
equivalence_eco_bad: $(EQCHECK_DIR)/reference/reference.v $(RELEASED_SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)/golden_bad
	mkdir -p $(EQCHECK_DIR)/golden_bad/in
	cp $(EQCHECK_DIR)/reference/reference.v $(EQCHECK_DIR)/reference/reference.v.boxes $(EQCHECK_DIR)/golden_bad/in/
	cp -r $(RELEASED_STAGES) $(EQCHECK_DIR)/golden_bad/in/stages
	$(call strip_scan_out,$(RELEASED_SYNTH_NETLIST),$(EQCHECK_DIR)/golden_bad/in/$(DESIGN).v)
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' tools/eqcheck_rtl.yaml \
	    > $(EQCHECK_DIR)/golden_bad/job.yaml
	@work=$$(realpath $(EQCHECK_DIR)/golden_bad) || exit 1; status=0; \
	    (cd $$work && timeout $$(($(EQCHECK_BUDGET_S) + 600)) $(EQCHECK) --config job.yaml > run.log 2>&1) \
	    || status=$$?; \
	    grep -h 'Verdict:' $(EQCHECK_DIR)/golden_bad/run.log | cut -c1-200; \
	    [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQCHECK_DIR)/golden_bad/run.log \
	    || { echo "equivalence_eco_bad: eqcheck exit $$status, not a difference found"; exit 1; }
	@echo "PASS: the proof finds release 1.1's rounding netlist different from the patched RTL"
