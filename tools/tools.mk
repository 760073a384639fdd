# Tool commands of the build, included by the Makefile

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -no_init -exit

# Script of a stage or view: the level's own where it has one, else the shared one
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(1).tcl) flow/$(1).tcl)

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
	    $(LAYPNR) -log $(BUILD)/floorplan/floorplan.log $(call stage_script,floorplan) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	test -s $@

# Placement
$(PLACE_DB): $(BUILD)/place/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/place START_DB=$(FLOORPLAN_DB) \
	    $(LAYPNR) -log $(BUILD)/place/place.log $(call stage_script,place) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }
	test -s $@

# Clock trees and repair behind them
$(CTS_DB): $(BUILD)/cts/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/cts START_DB=$(PLACE_DB) \
	    $(LAYPNR) -log $(BUILD)/cts/cts.log $(call stage_script,cts) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	test -s $@

# Global and detailed routing
$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/route START_DB=$(CTS_DB) \
	    $(LAYPNR) -log $(BUILD)/route/route.log $(call stage_script,route) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/route/route.log; exit 1; }
	test -s $@

# ECO on the routed database
$(ECO_DB): $(BUILD)/eco/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/eco START_DB=$(ROUTE_DB) \
	    $(LAYPNR) -log $(BUILD)/eco/eco.log $(call stage_script,eco) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	test -s $@

# Closure against the sign-off parasitics
$(CLOSURE_DB): $(CLOSURE_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(CLOSURE_DIR) START_DB=$(ECO_DB) \
	    $(LAYPNR) -log $(CLOSURE_DIR)/closure.log $(call stage_script,closure) > /dev/null 2>&1 \
	    || { tail -20 $(CLOSURE_DIR)/closure.log; exit 1; }
	test -s $@

# Final database, DEF and netlist of the routed design
$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	rm -f $@
	STAGE_DIR=$(FINAL_DIR) START_DB=$(FINISH_START_DB) \
	    $(LAYPNR) -log $(FINAL_DIR)/finish.log $(call stage_script,finish) > /dev/null 2>&1 \
	    || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	test -s $@

# Liberty models, one session a corner, and the LEF abstract with the slow one
# The models of the derivative and of release 1.2 (the ECO level) are written with the timer
# settings of model_timer.tcl. The released level's stay release 1.1's, written with laypnr's own.
MODEL_TIMER_SETTINGS := $(if $(ECO_LEVEL),tools/model_timer.tcl,$(if $(filter gaibandha_cal,$(DESIGN)),,tools/model_timer.tcl))
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) $(call stage_script,views) \
    $(MODEL_TIMER_SETTINGS) $(wildcard $(FLOW_DIR)/model_transitions.tcl)
	rm -f $@
	VIEW_CORNER=$* START_DB=$(FINAL_DB) MODEL_TIMER_SETTINGS=$(MODEL_TIMER_SETTINGS) \
	    $(LAYPNR) -log $(VIEWS_DIR)/views_$*.log $(call stage_script,views) > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	test -s $@

# SDC of each mode with every figure resolved, from the parasitics of both corners
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN)_slow.spef \
    $(VIEWS_DIR)/$(DESIGN)_fast.spef $(call stage_script,view_sdc)
	rm -f $@
	MODE_SDC=$< VIEW_SDC=$@ START_DB=$(FINAL_DB) \
	    $(LAYPNR) -log $(VIEWS_DIR)/sdc_$*.log $(call stage_script,view_sdc) > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	test -s $@

# Checks of the hand-off views
# Each check is two sessions, where the second compares with the table of the first and
# leaves its exit status in code: 1 for a disagreement, anything else for a check that could
# not run, a first session that fails among them. The tables and logs of an earlier run are
# removed first. Arguments: script, stem of the tables and logs, environment, first and second side,
# and the session's runner. A session past the time limit ends with 124 and fails.
# The flat side of a level with partitions runs in sta, because laypnr's linked netlist keeps
# no instance for read_spef -path.
VIEW_CHECK_THREADS := 4
VIEW_CHECK_TIME_LIMIT := 1800
laypnr_session = timeout $(VIEW_CHECK_TIME_LIMIT) laypnr -threads $(VIEW_CHECK_THREADS) -no_splash -no_init -exit \
    -log $(2) $(1) > /dev/null 2>&1
sta_session = timeout $(VIEW_CHECK_TIME_LIMIT) sta -no_splash -no_init -threads $(VIEW_CHECK_THREADS) -exit \
    $(1) > $(2) 2>&1
define view_sessions
rm -f $(2)_$(4).txt $(2)_$(4).log $(2)_$(5).txt $(2)_$(5).log; \
if $(3) SIDE=$(4) TABLE=$(2)_$(4).txt $(call $(6),$(1),$(2)_$(4).log); then \
    $(3) SIDE=$(5) TABLE=$(2)_$(5).txt REFERENCE=$(2)_$(4).txt $(call $(6),$(1),$(2)_$(5).log); code=$$?; \
else code=2; fi; \
    grep -h -s -E '^(FAIL|check_|liberty|view_sdc|Error)' $(2)_$(4).log $(2)_$(5).log
endef
SDC_CHECK_ENV = DESIGN=$(DESIGN) TOLERANCE=$(SDC_TOLERANCE)
LIBERTY_CHECK_ENV = DESIGN=$(DESIGN) PORT_SLEW=$(PORT_SLEW) PORT_LOAD=$(PORT_LOAD) TOLERANCE=$(LIBERTY_TOLERANCE)
SDC_SESSION ?= laypnr_session
LIBERTY_SESSION ?= laypnr_session
LIBERTY_CORNERS ?= slow fast

.PHONY: check_view_sdc check_view_sdc_bad check_liberty check_liberty_bad

check_view_sdc:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for mode in func shift; do \
	    $(call view_sessions,scripts/check_view_sdc.tcl,$(VIEW_CHECK_DIR)/sdc_$${mode},$(SDC_CHECK_ENV) \
	        VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode MODE_SDC=constraints/$(DESIGN)_$$mode.sdc,original,view,$(SDC_SESSION)); \
	    [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# The functional view without the case analysis of scan_en, and the functional constraints
# themselves, which source a helper, must both fail.
check_view_sdc_bad:
	@bad=$(VIEW_CHECK_DIR)/bad_sdc; rm -rf $$bad; mkdir -p $$bad/dropped $$bad/copied; \
	for folder in dropped copied; do for file in .v _slow.spef _fast.spef; do \
	    ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)$$file $$bad/$$folder/; done; done
	$(PYTHON_EXE) scripts/make_bad_views.py sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc \
	    $(VIEW_CHECK_DIR)/bad_sdc/dropped/$(DESIGN)_func.sdc --line 'set_case_analysis 0 [get_ports {scan_en}]'
	cp $(FUNC_SDC) $(VIEW_CHECK_DIR)/bad_sdc/copied/$(DESIGN)_func.sdc
	@bad=$(VIEW_CHECK_DIR)/bad_sdc; \
	$(call view_sessions,scripts/check_view_sdc.tcl,$$bad/dropped/sdc_func,$(SDC_CHECK_ENV) \
	    VIEWS_DIR=$$bad/dropped MODE=func MODE_SDC=$(FUNC_SDC),original,view,$(SDC_SESSION)); \
	[ $$code -eq 1 ] && grep -q '^FAIL func constraints read from the view differ' $$bad/dropped/sdc_func_view.log \
	    || { echo "check_view_sdc_bad: the check did not fail on a view without the case analysis of scan_en"; exit 1; }; \
	$(call view_sessions,scripts/check_view_sdc.tcl,$$bad/copied/sdc_func,$(SDC_CHECK_ENV) \
	    VIEWS_DIR=$$bad/copied MODE=func MODE_SDC=$(FUNC_SDC),original,view,$(SDC_SESSION)); \
	[ $$code -eq 1 ] && grep -q '^FAIL func view runs source' $$bad/copied/sdc_func_view.log \
	    || { echo "check_view_sdc_bad: the check did not fail on a view that sources a helper"; exit 1; }
	@echo "PASS: the SDC check fails on a view without a case analysis and on one that sources a helper"

check_liberty:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	    $(call view_sessions,scripts/check_liberty.tcl,$(VIEW_CHECK_DIR)/liberty_$${corner},$(LIBERTY_CHECK_ENV) \
	        VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner,flat,model,$(LIBERTY_SESSION)); \
	    [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# The slow model with the setup arc of mod_sel[0] 50 ps late must fail, and so must the slow
# model handed over as the fast one.
check_liberty_bad:
	@bad=$(VIEW_CHECK_DIR)/bad_liberty; rm -rf $$bad; mkdir -p $$bad; \
	for file in .v .lef _slow.spef _fast.spef; do ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)$$file $$bad/; done
	$(PYTHON_EXE) scripts/make_bad_views.py liberty $(VIEWS_DIR)/$(DESIGN)_slow.lib \
	    $(VIEW_CHECK_DIR)/bad_liberty/$(DESIGN)_slow.lib --pin 'mod_sel[0]' --timing-type setup_rising --shift 0.05
	cp $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEW_CHECK_DIR)/bad_liberty/$(DESIGN)_fast.lib
	@bad=$(VIEW_CHECK_DIR)/bad_liberty; \
	$(call view_sessions,scripts/check_liberty.tcl,$$bad/liberty_slow,$(LIBERTY_CHECK_ENV) \
	    VIEWS_DIR=$$bad CORNER=slow,flat,model,$(LIBERTY_SESSION)); \
	[ $$code -eq 1 ] && grep -q '^FAIL slow mod_sel\[0\] core_clk setup: ' $$bad/liberty_slow_model.log \
	    || { echo "check_liberty_bad: the check did not fail on the setup arc of mod_sel[0] shifted by 50 ps"; exit 1; }; \
	$(call view_sessions,scripts/check_liberty.tcl,$$bad/liberty_fast,$(LIBERTY_CHECK_ENV) \
	    VIEWS_DIR=$$bad CORNER=fast,flat,model,$(LIBERTY_SESSION)) | grep -v '^FAIL' | head -20; \
	failures=$$(grep -c '^FAIL fast .* difference ' $$bad/liberty_fast_model.log); \
	echo "check_liberty_bad: $$failures fast figures differ on the slow model"; \
	[ $$code -eq 1 ] && [ $$failures -gt 0 ] \
	    || { echo "check_liberty_bad: the check did not fail on the slow model given as the fast one"; exit 1; }
	@echo "PASS: the Liberty check fails on the setup arc of mod_sel[0] shifted by 50 ps and on the slow model as the fast one"

# Checks of the routed design for continuous integration
.PHONY: ci_check
ci_check:
	@mkdir -p $(BUILD)/ci
	STAGE_DIR=$(BUILD)/ci START_DB=$(CLOSURE_DB) LEVEL_FLOW_DIR=$(FLOW_DIR) \
	    $(LAYPNR) -log $(BUILD)/ci/ci_check.log flow/ci_check.tcl > /dev/null 2>&1; \
	    status=$$?; grep -E '^(FAIL|pending|note|setup|hold|ci_check|Error)' $(BUILD)/ci/ci_check.log; exit $$status
