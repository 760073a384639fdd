# Project checks beside the sign-off run, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
CHECKS_DIR := build/checks
PYTHON_EXE ?= python3

.PHONY: checks tm2_spacing

checks: tm2_spacing

# TopMetal2 spacing of wide lines (TM2.bR) on the final layout
FINAL_GDS ?= $(BUILD)/final/$(DESIGN).gds

tm2_spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS)
