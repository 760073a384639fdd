# Release 1.3 of gaibandha_cal: the remainder form and CONTROL's reset value 0 as functional
# ECOs, included by the Makefile when DESIGN=gaibandha_cal_eco
#
# rtl/ and the released level's scripts stay as they are, so that make keeps rebuilding release
# 1.1. The RTL changes are element_remainder.patch and control_reset.patch, applied to a copy of
# rtl/ under the build folder; that copy is synthesized with the level's own synthesis script.
# The ECO starts from release 1.1's final database (ECO_START_DB), traces and measures the cone
# that the element change replaces (the measure stage), makes that change on the routed
# database (the change stage, release 1.2's layout), then adds the gates of CONTROL's reset
# value (the control stage). The finish stage, the views and the checks are the released
# level's.

ECO_DIR := eco/element_remainder
# The remainder form, and the reset value 0 of CONTROL (release 1.3, eco/control_reset)
ECO_PATCHES := $(ECO_DIR)/element_remainder.patch eco/control_reset/control_reset.patch

# Patched copy of the RTL
ECO_SOURCE := $(BUILD)/source
ORIGINAL_RTL_FILES := $(RTL_FILES)
export RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(ORIGINAL_RTL_FILES))

$(RTL_FILES) &: $(ORIGINAL_RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new/rtl
	cp $(ORIGINAL_RTL_FILES) $(ECO_SOURCE).new/rtl/
	for patch in $(ECO_PATCHES); do patch --quiet --batch -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	find $(ECO_SOURCE).new -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

.PHONY: eco_source
eco_source: $(RTL_FILES)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES)

# Start
# Release 1.1's final database as make rebuilds it (make released_def checks its DEF's digest).
# CI passes the closure database of its own build, which the finish stage does not change.
ECO_START_DB ?= build/gaibandha_cal/final/gaibandha_cal.odb

# Scripts
ECO_COMMON := $(ECO_DIR)/settings.tcl flow/settings.tcl flow/setup.tcl flow/parasitics.tcl $(ECO_DIR)/cone.tcl \
    $(ECO_DIR)/plan.tcl
MEASURE_INPUTS := $(ECO_COMMON) $(ECO_DIR)/measure.tcl
REFERENCE_INPUTS := $(ECO_DIR)/settings.tcl flow/settings.tcl $(ECO_DIR)/cone.tcl $(ECO_DIR)/reference.tcl
CHANGE_INPUTS := $(ECO_COMMON) flow/extract.tcl flow/report.tcl $(ECO_DIR)/change.tcl
FINISH_INPUTS := $(ECO_COMMON) flow/extract.tcl flow/finish.tcl flow/report.tcl

# Stage results
ECO_REFERENCE := $(BUILD)/reference/cone.tcl
ECO_MEASURE := $(BUILD)/measure/measure.txt
ECO_CHANGE_DB := $(BUILD)/change/$(DESIGN).odb

# Reset value 0 of CONTROL (release 1.3), made on the change stage's database
CONTROL_START_DB := $(ECO_CHANGE_DB)
CONTROL_INPUTS := $(ECO_DIR)/settings.tcl flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/extract.tcl \
    flow/routing.tcl flow/report.tcl eco/control_reset/reset_clear.tcl eco/control_reset/change.tcl
CONTROL_DB := $(BUILD)/control/$(DESIGN).odb
FINISH_START_DB = $(CONTROL_DB)

.PHONY: eco_reference eco_measure eco_change
eco_reference: $(ECO_REFERENCE)
eco_measure: $(ECO_MEASURE)
eco_change: $(ECO_CHANGE_DB)

# The element change's reference is the synthesis of a copy with the remainder form alone, so
# that the change stage stays release 1.2's. The synthesis of the copy with both patches maps
# the element update's cones differently (2,761 cells against release 1.2's 2,775).
ELEMENT_BUILD := $(BUILD)/element
ELEMENT_SYNTH_NETLIST := $(ELEMENT_BUILD)/synth/$(DESIGN).v

$(ELEMENT_SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory synth DESIGN=gaibandha_cal_eco BUILD=$(ELEMENT_BUILD) \
	    ECO_PATCHES=$(ECO_DIR)/element_remainder.patch

$(BUILD)/reference/inputs.sha256: $(ELEMENT_SYNTH_NETLIST) FORCE
	$(call stamp,$(ELEMENT_SYNTH_NETLIST) $(REFERENCE_INPUTS) $(KIT_FILES))

$(BUILD)/measure/inputs.sha256: $(ECO_REFERENCE) FORCE
	@test -s $(ECO_START_DB) || { echo "eco: start database $(ECO_START_DB) is missing"; exit 1; }
	$(call stamp,$(ECO_START_DB) $(ECO_REFERENCE) $(MEASURE_INPUTS) $(KIT_FILES))

$(BUILD)/change/inputs.sha256: $(ECO_REFERENCE) $(ECO_MEASURE) FORCE
	@test -s $(ECO_START_DB) || { echo "eco: start database $(ECO_START_DB) is missing"; exit 1; }
	$(call stamp,$(ECO_START_DB) $(ECO_REFERENCE) $(ECO_MEASURE) $(FUNC_SDC) $(SHIFT_SDC) $(CHANGE_INPUTS) \
	    $(KIT_FILES) $(FAST_KIT_FILES))

$(BUILD)/control/inputs.sha256: $(CONTROL_START_DB) FORCE
	$(call stamp,$(CONTROL_START_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CONTROL_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

# The CI check of the routed design finds the six SRAMs
export LEVEL_MACRO_COUNT := 6

# Views and their checks
include $(ECO_DIR)/views.mk

# Checks of the level
# The scan chains are those of the change stage, and the checks write under the level's build.
SCAN_SUMMARY := $(BUILD)/change/scan.txt
CHECKS_DIR := $(BUILD)/checks
VERIF_DIR := build/verif_eco
EQCHECK_BUDGET_S := 1800
EQCHECK_THREADS := 8

# Sign-off from a clean build
# Release 1.1 is built again and its final DEF checked byte-equal, with its views, whose LEF the
# ECO's LEF must equal. Then the changes, the finish stage and the views of release 1.3, the
# patched copy that the sign-off run reads (no stage needs it, since the element change takes
# its reference from the copy with the remainder patch alone), the whole sign-off run and the
# level's own checks. The target fails if either fails.
signoff:
	rm -rf $(BUILD) $(VERIF_DIR)
	$(MAKE) released_def DESIGN=gaibandha_cal
	$(MAKE) views DESIGN=gaibandha_cal
	$(MAKE) finish views eco_golden eco_source DESIGN=gaibandha_cal_eco
	signoff run signoff/gaibandha_cal_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) -k checks equivalence_eco equivalence_eco_bad scan_shift lms_loop lms_loop_bad bench_four_state check_views \
	        check_views_bad eco_straps eco_straps_bad DESIGN=gaibandha_cal_eco || status=1; \
	    $(MAKE) xcheck XCHECK_NETLIST=$(FINAL_DIR)/$(DESIGN).v DESIGN=gaibandha_cal_eco || status=1; exit $$status

# Pictures
# The level's own picture shows the ECO's cells by kind over the start cells' row occupancy,
# drawn by KLayout's Python from the final and the start DEF; ImageMagick keeps 16 colours.
# The Makefile's plain and clock-tree pictures of this level stay in the build folder, so that
# release 1.1's in doc/ are kept.
PICTURE := $(FINAL_DIR)/layout_plain.png
CLOCK_PICTURE := $(FINAL_DIR)/clock_tree_picture.png
ECO_PICTURE := doc/layout_eco.png
ECO_START_DEF := $(ECO_START_DB:.odb=.def)
.PHONY: eco_picture
eco_picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(FINAL_DB) $(ECO_START_DEF) $(ECO_DIR)/picture.py
	$(PYTHON_EXE) $(ECO_DIR)/picture.py $(ECO_START_DEF) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/layout_eco.png \
	    > $(FINAL_DIR)/eco_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/eco_picture.log; exit 1; }
	head -1 $(FINAL_DIR)/eco_picture.log
	convert $(FINAL_DIR)/layout_eco.png -colors 16 $@
