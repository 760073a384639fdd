# Project checks beside the sign-off run, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
CHECKS_DIR := build/checks
PYTHON_EXE ?= python3

.PHONY: checks tm2_spacing xcheck

checks: tm2_spacing xcheck

# TopMetal2 spacing of wide lines (TM2.bR) on the final layout
FINAL_GDS ?= $(BUILD)/final/$(DESIGN).gds

tm2_spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS)

# Reset from an unknown state, on the RTL or, with XCHECK_NETLIST set, on a netlist
XCHECK_NETLIST ?=

xcheck:
	XCHECK_DIR=$(CHECKS_DIR)/xcheck scripts/xcheck_reset.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))
