# Project checks beside the sign-off run, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
CHECKS_DIR ?= build/checks
PYTHON_EXE ?= python3

.PHONY: checks tm2_spacing xcheck reset_crossings clock_report clock_path

checks: tm2_spacing xcheck reset_crossings clock_report

# TopMetal2 spacing of wide lines (TM2.bR) on the final layout
FINAL_GDS ?= $(BUILD)/final/$(DESIGN).gds

tm2_spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS)

# Layer densities of the final layout by the kit's density rules, a study. The layout carries
# no metal fill, so the metals are expected under their minimum; the target fails only when the
# run or its report is incomplete.
DENSITY_DIR := $(BUILD)/density
DENSITY_KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density

density:
	rm -rf $(DENSITY_DIR)
	@mkdir -p $(DENSITY_DIR)
	cd $(DENSITY_DIR) && $(PYTHON_EXE) $(DENSITY_KIT_DRC) --path=$(abspath $(FINAL_GDS)) --topcell=$(notdir $(basename $(FINAL_GDS))) \
	    --run_dir=$(abspath $(DENSITY_DIR))/run --density_only --density_thr=8 > run.log 2>&1 || true
	@$(PYTHON_EXE) scripts/density_table.py $(DENSITY_DIR)/run > $(DENSITY_DIR)/density.txt; status=$$?; \
	    cat $(DENSITY_DIR)/density.txt; exit $$status

# Reset from an unknown state, on the RTL or, with XCHECK_NETLIST set, on a netlist
XCHECK_NETLIST ?=

xcheck:
	XCHECK_DIR=$(CHECKS_DIR)/xcheck scripts/xcheck_reset.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))

# Registers read by the other clock domain carry no asynchronous clear
# The netlist is a prerequisite, since at the ECO level no stage of make signoff synthesizes the
# patched copy.
CROSSING_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

reset_crossings: $(CROSSING_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	DESIGN=$(DESIGN) NETLIST=$(CROSSING_NETLIST) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    SLOW_LIB=$(SLOW_LIB) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
	    openroad -no_splash -no_init -threads 3 -exit scripts/check_reset_crossings.tcl \
	    > $(CHECKS_DIR)/reset_crossings.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/reset_crossings.log; exit $$status

# Clock tree insertion delay, skew and slew of a layout in both modes, at both corners
CLOCK_DEF ?= $(BUILD)/final/$(DESIGN).def
SLOW_SPEF ?= $(BUILD)/final/$(DESIGN)_slow.spef
FAST_SPEF ?= $(BUILD)/final/$(DESIGN)_fast.spef
FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB ?= $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CLOCK_MODES ?= func constraints/$(DESIGN)_func.sdc shift constraints/$(DESIGN)_shift.sdc

clock_report:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=$(DESIGN) DEF=$(CLOCK_DEF) SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) MODES="$(CLOCK_MODES)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) \
	    SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) FAST_LIB=$(FAST_LIB) SRAM_FAST_LIB=$(SRAM_FAST_LIB) \
	    openroad -no_splash -no_init -threads 3 -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING ORD-2056' -e '^  sg13g2_' -e '^  RM_' \
	    $(CHECKS_DIR)/clock_report.log; exit $$status

# Pin sides and layers of the LEF view, by the level's own floorplan settings
# Release 1.2's settings only source the released level's, so it names those.
.PHONY: check_lef_pins check_lef_pins_bad check_views check_views_bad
LEF_PIN_SETTINGS ?= $(FLOW_DIR)/settings.tcl
LEF_PIN_CHECK = $(PYTHON_EXE) scripts/check_lef_pins.py --design $(DESIGN) --settings $(LEF_PIN_SETTINGS)

check_lef_pins:
	$(LEF_PIN_CHECK) $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v

# A LEF with the first PN pin moved from the bottom edge to the left edge must fail.
LEF_BAD_PIN := $(if $(filter cal_channel,$(DESIGN)),pn_out,pn_out[0])
LEF_BAD_PATTERN := $(subst [,\[,$(subst ],\],$(LEF_BAD_PIN)))
check_lef_pins_bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON_EXE) scripts/make_bad_views.py lef $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_CHECK_DIR)/bad_pins.lef --pin '$(LEF_BAD_PIN)'
	$(LEF_PIN_CHECK) $(VIEW_CHECK_DIR)/bad_pins.lef $(VIEWS_DIR)/$(DESIGN).v \
	    > $(VIEW_CHECK_DIR)/bad_pins.log; code=$$?; cat $(VIEW_CHECK_DIR)/bad_pins.log; \
	    [ $$code -eq 1 ] && grep -q '^FAIL $(LEF_BAD_PATTERN) lies on left edge, the floorplan puts it on the bottom edge' \
	    $(VIEW_CHECK_DIR)/bad_pins.log \
	    || { echo "check_lef_pins_bad: the check did not fail on $(LEF_BAD_PIN) moved to the left edge"; exit 1; }
	@echo "PASS: the pin check fails on $(LEF_BAD_PIN) moved to the left edge"

# Port budgets of the partition against flat timing of the derivative
# Each mode is timed at the slow corner for setup and at the fast one for hold, once with the
# partition alone under its view SDC and once flat, with the partition's netlist and SPEF under
# each of its instances and the top level's own constraints. The flat tables do not depend on
# the budgets, so the faulty runs reuse them.
ifeq ($(DESIGN),gaibandha_cal_x4)
PORT_BUDGET_DIR := $(BUILD)/view_checks/port_budgets
PORT_BUDGET_SESSIONS := func_slow func_fast shift_slow shift_fast
PORT_BUDGET_CONFIGURATION := signoff/cal_channel.toml
PORT_BUDGET_PARTITION_VIEWS := $(CHANNEL_VIEWS)
define port_budget_session
MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) SIDE=$(2) TABLE=$(3) \
    PARTITION=cal_channel PARTITION_VIEWS=$(PORT_BUDGET_PARTITION_VIEWS) PARTITION_COPIES=4 TOP=$(DESIGN) \
    TOP_VIEWS=$(VIEWS_DIR) MODE_SDC=$(4) REFERENCE=$(5) timeout $(VIEW_CHECK_TIME_LIMIT) \
    sta -no_splash -no_init -threads $(VIEW_CHECK_THREADS) -exit scripts/port_budget_timing.tcl \
    > $(basename $(3)).log 2>&1; code=$$?; grep -h -E '^(port_budgets|Error)' $(basename $(3)).log; \
    [ $$code -eq 0 ] || { echo "port_budgets: $(1) $(2) session exited with $$code"; exit 1; }
endef
# The tables are made again on every call, from the views as they stand. No rule of the build
# is a prerequisite, so that no stage or view is made again for a check.
PORT_BUDGET_TABLES = $(foreach session,$(PORT_BUDGET_SESSIONS),$(PORT_BUDGET_DIR)/$(session)_flat.txt)
.PHONY: port_budget_tables check_port_budgets check_port_budgets_bad
port_budget_tables:
	@rm -rf $(PORT_BUDGET_DIR); mkdir -p $(PORT_BUDGET_DIR)
	@$(foreach session,$(PORT_BUDGET_SESSIONS),\
	    $(call port_budget_session,$(session),partition,$(PORT_BUDGET_DIR)/$(session)_partition.txt,$(PORT_BUDGET_PARTITION_VIEWS)/cal_channel_$(word 1,$(subst _, ,$(session))).sdc,); \
	    $(call port_budget_session,$(session),flat,$(PORT_BUDGET_DIR)/$(session)_flat.txt,constraints/$(DESIGN)_$(word 1,$(subst _, ,$(session))).sdc,$(PORT_BUDGET_DIR)/$(session)_partition.txt);)

# In shift mode the top level bounds its reset pins by set_max_delay 20 and checks no hold from
# them, so the path to the partitions' rst_n has no clocked counterpart of the partition's budget.
# That group is judged by its flat slack alone.
PORT_BUDGET_BOUNDED := --bounded shift:rst_n

check_port_budgets: port_budget_tables
	$(PYTHON_EXE) scripts/check_port_budgets.py $(PORT_BUDGET_CONFIGURATION) $(PORT_BUDGET_DIR) \
	    --views $(PORT_BUDGET_PARTITION_VIEWS) --report $(PORT_BUDGET_DIR)/report.txt $(PORT_BUDGET_BOUNDED)

# A configuration and view SDC that give mod_sel 1.0 ns, less than the top level takes, must
# fail on that budget; that configuration with the view SDC as it stands must fail on the
# difference; a configuration that budgets scan_en in functional mode, where it is held and has
# no path, must fail on that group.
PORT_BUDGET_BAD_DIR := $(BUILD)/view_checks/port_budgets_bad
check_port_budgets_bad:
	@for table in $(PORT_BUDGET_TABLES); do [ -s $$table ] || { $(MAKE) --no-print-directory port_budget_tables; break; }; done
	@rm -rf $(PORT_BUDGET_BAD_DIR); mkdir -p $(PORT_BUDGET_BAD_DIR)/tight/views $(PORT_BUDGET_BAD_DIR)/held
	@bad=$(PORT_BUDGET_BAD_DIR); \
	    awk '/^\[\[timing.port\]\]/ { group++ } group == 1 && /^input_ns/ { $$0 = "input_ns = [0.0, 1.0]"; changed++ } \
	    { print } END { exit changed != 1 }' $(PORT_BUDGET_CONFIGURATION) > $$bad/tight/cal_channel.toml \
	    && grep -q '^name = \["mod_sel\*", "pn_out"\]' $$bad/tight/cal_channel.toml \
	    || { echo "check_port_budgets_bad: the first budget of the configuration is not mod_sel's"; exit 1; }; \
	for mode in func shift; do \
	    sed -E 's/^set_input_delay 3\.100000 (.* -max .*\[get_ports \{mod_sel\[)/set_input_delay 1.000000 \1/' \
	        $(PORT_BUDGET_PARTITION_VIEWS)/cal_channel_$$mode.sdc > $$bad/tight/views/cal_channel_$$mode.sdc; \
	    [ $$(grep -c '^set_input_delay 1.000000 .* -max .*mod_sel' $$bad/tight/views/cal_channel_$$mode.sdc) -eq 60 ] \
	        || { echo "check_port_budgets_bad: mod_sel's delays were not all changed in $$mode"; exit 1; }; \
	done; \
	{ cat $(PORT_BUDGET_CONFIGURATION); printf '\n[[timing.port]]\nname = ["scan_en"]\nmodes = ["func"]\ninput_ns = [0.0, 2.0]\n'; } \
	    > $$bad/held/cal_channel.toml
	@$(foreach session,$(PORT_BUDGET_SESSIONS),$(call port_budget_session,$(session),partition,$(PORT_BUDGET_BAD_DIR)/tight/$(session)_partition.txt,$(PORT_BUDGET_BAD_DIR)/tight/views/cal_channel_$(word 1,$(subst _, ,$(session))).sdc,); \
	    cp $(PORT_BUDGET_DIR)/$(session)_flat.txt $(PORT_BUDGET_BAD_DIR)/tight/; \
	    cp $(PORT_BUDGET_DIR)/$(session)_partition.txt $(PORT_BUDGET_DIR)/$(session)_flat.txt $(PORT_BUDGET_BAD_DIR)/held/;)
	@bad=$(PORT_BUDGET_BAD_DIR); \
	$(PYTHON_EXE) scripts/check_port_budgets.py $$bad/tight/cal_channel.toml $$bad/tight --views $$bad/tight/views \
	    --report $$bad/tight/report.txt > $$bad/tight.log; code=$$?; grep '^FAIL func mod_sel' $$bad/tight.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL func mod_sel\*, pn_out input setup: budget 1.0 ns not met' $$bad/tight.log \
	    || { echo "check_port_budgets_bad: the check did not fail on a mod_sel budget of 1.0 ns"; exit 1; }; \
	$(PYTHON_EXE) scripts/check_port_budgets.py $$bad/tight/cal_channel.toml $$bad/held \
	    --views $(PORT_BUDGET_PARTITION_VIEWS) --report $$bad/differ.txt > $$bad/differ.log; code=$$?; \
	grep '^FAIL func mod_sel\[0\]:' $$bad/differ.log; \
	[ $$code -eq 1 ] && grep -q "^FAIL func mod_sel\[0\]: the view SDC sets input delay -max 3.1, the configuration's budget is 1.0" \
	    $$bad/differ.log \
	    || { echo "check_port_budgets_bad: the check did not fail on a budget that the view SDC does not set"; exit 1; }; \
	$(PYTHON_EXE) scripts/check_port_budgets.py $$bad/held/cal_channel.toml $$bad/held \
	    --views $(PORT_BUDGET_PARTITION_VIEWS) --report $$bad/held/report.txt > $$bad/held.log; code=$$?; \
	grep '^FAIL func scan_en' $$bad/held.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL func scan_en input setup: no path through these ports' $$bad/held.log \
	    || { echo "check_port_budgets_bad: the check did not fail on a budget of scan_en, which has no path"; exit 1; }
	@echo "PASS: the budget check fails on a mod_sel budget of 1.0 ns, on a budget that the view SDC does not set and on a budget of the held scan_en"
endif

# Checks of the hand-off views, and their runs on faulty copies
# Release 1.1 of the released level has no arc inventory check. Release 1.2 of it and the
# derivative's levels have one, and a level's make include may add checks (LEVEL_VIEW_CHECKS).
VIEW_CHECKS := check_view_sdc check_liberty check_lef_pins $(if $(filter gaibandha_cal_x4,$(DESIGN)),check_port_budgets) \
    $(if $(filter gaibandha_cal,$(or $(ECO_LEVEL),$(DESIGN))),,check_model_arcs) $(LEVEL_VIEW_CHECKS)
check_views: $(VIEW_CHECKS)
check_views_bad: $(addsuffix _bad,$(VIEW_CHECKS))

# The core_clk tree stage by stage, func mode at the slow corner: the path to the latest sink,
# the taps, trunk and branches, the SRAM subtrees and axil_clk. With SLOW_SPEF empty the
# parasitics are estimated from the placement, for the clock tree stage's DEF.
clock_path:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=$(DESIGN) DEF=$(CLOCK_DEF) SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) MODES="$(CLOCK_MODES)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) \
	    SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) OUTPUT=$(CHECKS_DIR)/clock_path.txt \
	    openroad -no_splash -no_init -threads 3 -exit scripts/clock_path.tcl \
	    > $(CHECKS_DIR)/clock_path.log 2>&1; \
	    status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING ORD-2056' -e '^  sg13g2_' -e '^  RM_' \
	    $(CHECKS_DIR)/clock_path.log; exit $$status

# Reset from an unknown state on the RTL of the four-channel top
.PHONY: xcheck_x4
CHECKS_X4_DIR ?= build/checks_x4

xcheck_x4:
	XCHECK_DIR=$(CHECKS_X4_DIR)/xcheck scripts/xcheck_reset.sh --top gaibandha_cal_x4

# Arc inventory of the Liberty models
# Every pin and arc of the earlier release's models, minimum period and pulse width among them,
# must stay, and no arc may be added. The inventories in scripts/model_arcs were written by
# compare_liberty.py inventory: the derivative's from the models of the release run release2_1,
# and those of gaibandha_cal, which release 1.2 is held to, from release 1.1's models.
.PHONY: check_model_arcs check_model_arcs_bad
MODEL_ARCS_DIR := scripts/model_arcs
check_model_arcs:
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	    $(PYTHON_EXE) scripts/compare_liberty.py check $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        $(MODEL_ARCS_DIR)/$(DESIGN)_$$corner.txt || status=1; \
	done; exit $$status

# An inventory without the clock pin's minimum period arcs, and one with an arc that the model
# lacks, must both fail.
check_model_arcs_bad:
	@bad=$(VIEW_CHECK_DIR)/bad_arcs; rm -rf $$bad; mkdir -p $$bad; \
	inventory=$(MODEL_ARCS_DIR)/$(DESIGN)_slow.txt; \
	grep -v ' minimum_period ' $$inventory > $$bad/added.txt; \
	{ cat $$inventory; echo 'arc scan_en clk setup_rising - when=- rise_constraint related_pin_transition'; } \
	    > $$bad/missing.txt; \
	$(PYTHON_EXE) scripts/compare_liberty.py check $(VIEWS_DIR)/$(DESIGN)_slow.lib $$bad/added.txt \
	    > $$bad/added.log; code=$$?; tail -1 $$bad/added.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL not in the inventory: arc .* minimum_period ' $$bad/added.log \
	    || { echo "check_model_arcs_bad: the check did not fail on arcs that the inventory lacks"; exit 1; }; \
	$(PYTHON_EXE) scripts/compare_liberty.py check $(VIEWS_DIR)/$(DESIGN)_slow.lib $$bad/missing.txt \
	    > $$bad/missing.log; code=$$?; tail -1 $$bad/missing.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL missing from .*: arc scan_en clk setup_rising' $$bad/missing.log \
	    || { echo "check_model_arcs_bad: the check did not fail on an arc that the model lacks"; exit 1; }
	@echo "PASS: the arc check fails on a model with arcs that the inventory lacks and on one without an inventory arc"
