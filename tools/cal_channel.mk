# Tool commands of the level cal_channel, included by the Makefile

# Early views for the top level
# The LEF abstract of the floorplan gives the outline and the pins. The Liberty models of the
# clock tree stage are written one session a corner, on estimated wires.
EARLY_DIR := $(BUILD)/early
.PHONY: early_lef early_models
early_lef: $(EARLY_DIR)/$(DESIGN).lef
early_models: $(EARLY_DIR)/$(DESIGN)_slow.lib $(EARLY_DIR)/$(DESIGN)_fast.lib

$(EARLY_DIR)/$(DESIGN).lef: $(FLOORPLAN_DB) $(FLOW_DIR)/early_lef.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	rm -f $@
	START_DB=$(FLOORPLAN_DB) EARLY_LEF=$@ \
	    $(LAYPNR) -log $(EARLY_DIR)/lef.log $(FLOW_DIR)/early_lef.tcl > /dev/null 2>&1 \
	    || { tail -20 $(EARLY_DIR)/lef.log; exit 1; }
	test -s $@

$(EARLY_DIR)/$(DESIGN)_%.lib: $(CTS_DB) $(MODEL_SDC) $(FLOW_DIR)/early_model.tcl $(FLOW_DIR)/settings.tcl \
    flow/parasitics.tcl
	@mkdir -p $(@D)
	rm -f $@
	VIEW_CORNER=$* START_DB=$(CTS_DB) EARLY_DIR=$(EARLY_DIR) \
	    $(LAYPNR) -log $(EARLY_DIR)/model_$*.log $(FLOW_DIR)/early_model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(EARLY_DIR)/model_$*.log; exit 1; }
	test -s $@

# Hand-off views at the typical corner
# The generic rules make the slow and fast views. The sign-off command's parasitics check
# writes the typical corner's SPEF beside theirs, and the Liberty rule then serves typ too.
VIEW_TYP_SPEF := $(VIEWS_DIR)/signoff/parasitics/typ_1p20V_25C.spef
views: $(VIEWS_DIR)/$(DESIGN)_typ.lib $(VIEWS_DIR)/$(DESIGN)_typ.spef

$(VIEWS_DIR)/$(DESIGN)_typ.spef: $(VIEWS_DIR)/signoff/parasitics/slow_1p08V_125C.spef
	test -s $(VIEW_TYP_SPEF)
	cp $(VIEW_TYP_SPEF) $@

# The LEF abstract is written with the slow model
$(VIEWS_DIR)/$(DESIGN)_slow.lib: $(FLOW_DIR)/abstract.tcl

# Queries that must match, on a netlist whose names don't
# Every instance of the synthesized netlist gets the prefix that the four-channel wrapper
# gives it, and the floorplan stage must stop at its first query of a unit.
QUERIES_BAD_DIR := $(BUILD)/queries_bad
QUERIES_BAD_MESSAGE := query of cells of unit u_select_capture found 0, the plan has 302
.PHONY: check_queries_bad
check_queries_bad: $(SYNTH_NETLIST)
	@rm -rf $(QUERIES_BAD_DIR); mkdir -p $(QUERIES_BAD_DIR)
	sed -E 's/^(  sg13g2_[a-z0-9_]+ )\\?/\1\\g_channel[0].u_channel./' $(SYNTH_NETLIST) > $(QUERIES_BAD_DIR)/$(DESIGN).v
	@test $$(grep -c '^  sg13g2_[a-z0-9_]* \\g_channel\[0\]\.u_channel\.' $(QUERIES_BAD_DIR)/$(DESIGN).v) \
	    -eq $$(grep -c '^  sg13g2_' $(SYNTH_NETLIST)) || { echo "check_queries_bad: the copy is not renamed"; exit 1; }
	@STAGE_DIR=$(QUERIES_BAD_DIR) NETLIST=$(QUERIES_BAD_DIR)/$(DESIGN).v \
	    $(LAYPNR) -log $(QUERIES_BAD_DIR)/floorplan.log $(FLOW_DIR)/floorplan.tcl > /dev/null 2>&1; \
	status=$$?; grep -h '$(QUERIES_BAD_MESSAGE)' $(QUERIES_BAD_DIR)/floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '$(QUERIES_BAD_MESSAGE)' $(QUERIES_BAD_DIR)/floorplan.log; then \
	    echo "PASS: the floorplan stage stops on a netlist with the wrapper's names"; \
	else echo "check_queries_bad: the floorplan stage did not stop with its message (exit $$status)"; exit 1; fi

# The scan chain trace, on the placed design with chain 2 cut after its 100th flop
SCAN_TRACE_BAD_DIR := $(BUILD)/scan_trace_bad
SCAN_TRACE_BAD_MESSAGE := scan chain 2 has 0 successors after 100 flops
.PHONY: check_scan_trace_bad
check_scan_trace_bad: $(PLACE_DB)
	@rm -rf $(SCAN_TRACE_BAD_DIR); mkdir -p $(SCAN_TRACE_BAD_DIR)
	@START_DB=$(PLACE_DB) $(LAYPNR) -log $(SCAN_TRACE_BAD_DIR)/trace.log $(FLOW_DIR)/scan_trace_bad.tcl \
	    > /dev/null 2>&1; status=$$?; grep -h '$(SCAN_TRACE_BAD_MESSAGE)' $(SCAN_TRACE_BAD_DIR)/trace.log; \
	if [ $$status -ne 0 ] && grep -q '$(SCAN_TRACE_BAD_MESSAGE)' $(SCAN_TRACE_BAD_DIR)/trace.log; then \
	    echo "PASS: the scan chain trace stops on a cut chain"; \
	else echo "check_scan_trace_bad: the trace did not stop with its message (exit $$status)"; exit 1; fi

# Equivalence: the partition has one clock, clk, and no scan_mode port
EQCHECK_CLOCKS := clk
EQCHECK_CONSTANTS := scan_en: 0

# View checks
# The partition's Liberty view is also written at the typical corner, which its check times.
# Both sides of the check run in sta, so that the flat side is timed by another timer than
# the one that wrote the model.
LIBERTY_CORNERS := slow typ fast
LIBERTY_SESSION := sta_session
