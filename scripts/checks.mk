# Project checks beside the sign-off run, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
CHECKS_DIR := build/checks
PYTHON_EXE ?= python3

.PHONY: checks tm2_spacing xcheck reset_crossings clock_report clock_path

checks: tm2_spacing xcheck reset_crossings clock_report

# TopMetal2 spacing of wide lines (TM2.bR) on the final layout
FINAL_GDS ?= $(BUILD)/final/$(DESIGN).gds

tm2_spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS)

# Reset from an unknown state, on the RTL or, with XCHECK_NETLIST set, on a netlist
XCHECK_NETLIST ?=

xcheck:
	XCHECK_DIR=$(CHECKS_DIR)/xcheck scripts/xcheck_reset.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))

# Registers read by the other clock domain carry no asynchronous clear
CROSSING_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

reset_crossings:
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

# Pin sides and layers of the LEF view
.PHONY: check_lef_pins check_lef_pins_bad check_views check_views_bad

check_lef_pins:
	$(PYTHON_EXE) scripts/check_lef_pins.py $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v

# A LEF with pn_out[0] moved from the bottom edge to the left edge must fail.
check_lef_pins_bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON_EXE) scripts/make_bad_views.py lef $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_CHECK_DIR)/bad_pins.lef --pin 'pn_out[0]'
	$(PYTHON_EXE) scripts/check_lef_pins.py $(VIEW_CHECK_DIR)/bad_pins.lef $(VIEWS_DIR)/$(DESIGN).v \
	    > $(VIEW_CHECK_DIR)/bad_pins.log; code=$$?; cat $(VIEW_CHECK_DIR)/bad_pins.log; \
	    [ $$code -eq 1 ] && grep -q '^FAIL pn_out\[0\] lies on left edge, the floorplan puts it on the bottom edge' \
	    $(VIEW_CHECK_DIR)/bad_pins.log \
	    || { echo "check_lef_pins_bad: the check did not fail on pn_out[0] moved to the left edge"; exit 1; }
	@echo "PASS: the pin check fails on pn_out[0] moved to the left edge"

# Checks of the hand-off views, and their runs on faulty copies
check_views: check_view_sdc check_liberty check_lef_pins
check_views_bad: check_view_sdc_bad check_liberty_bad check_lef_pins_bad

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
