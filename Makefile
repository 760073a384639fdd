# Gaibandha-CAL, from RTL to the hand-off views of one level
# DESIGN names the level: gaibandha_cal (released), cal_channel or gaibandha_cal_x4.
# DESIGN=gaibandha_cal_eco makes release 1.3 of the released level, functional ECOs on release
# 1.1's routed database (eco/element_remainder, eco/control_reset). Its module and views keep the name
# gaibandha_cal, and its build folder is build/gaibandha_cal_eco.

DESIGN := gaibandha_cal
ifeq ($(DESIGN),gaibandha_cal_eco)
override DESIGN := gaibandha_cal
ECO_LEVEL := gaibandha_cal_eco
endif
BUILD := build/$(or $(ECO_LEVEL),$(DESIGN))
override THREADS := 8
export DESIGN THREADS

# Kit, used in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIB) $(SRAM_SLOW_LIB)
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
FAST_KIT_FILES := $(FAST_LIB) $(SRAM_FAST_LIB)

# Design
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export RTL_PARAMETERS :=
export RTL_DEFINES :=
export BLACKBOXES :=
export FUNC_SDC := constraints/$(DESIGN)_func.sdc
export SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Stage results
export SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PLACE_DB := $(BUILD)/place/$(DESIGN).odb
CTS_DB := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN).odb
ECO_DB := $(BUILD)/eco/$(DESIGN).odb
CLOSURE_DIR := $(BUILD)/closure
CLOSURE_DB := $(CLOSURE_DIR)/$(DESIGN).odb
# The database that the finish stage starts from: the closure stage's, unless the level keeps
# a layout of an earlier release and refits it
FINISH_START_DB = $(CLOSURE_DB)
export FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
export VIEWS_DIR := $(BUILD)/views
export MODEL_SDC := $(VIEWS_DIR)/model.sdc
PICTURE := doc/layout.png

.PHONY: synth floorplan place cts route eco closure finish gds views picture check_floorplan ci_flow signoff model \
    bench FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
closure: $(CLOSURE_DB)
finish: $(FINAL_DB) $(FINAL_GDS)
gds: $(FINAL_GDS)
picture: $(PICTURE)

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. Its stamp is
# hashed again on every call and replaced only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(KIT_FILES),$(strip $(RTL_PARAMETERS) $(BLACKBOXES) $(RTL_DEFINES)))

# Flow scripts of the level
# The released level keeps its scripts in flow/ itself, and they serve as the shared scripts of
# every level. Each level of the derivative has a folder of its own with its settings, the
# scripts of the stages that it builds its own way, and its steps in the shared ones. Its make
# include names the inputs of each stage and adds its own rules.
ifneq ($(ECO_LEVEL),)
FLOW_DIR := eco/element_remainder
include $(FLOW_DIR)/level.mk
else ifeq ($(DESIGN),gaibandha_cal)
FLOW_DIR := flow
FLOORPLAN_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/scan.tcl flow/place.tcl flow/report.tcl
CTS_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/cts.tcl flow/clock_tree.tcl \
    flow/clock_balance.tcl flow/report.tcl
ROUTE_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/route.tcl flow/routing.tcl flow/report.tcl
ECO_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/eco.tcl flow/report.tcl
CLOSURE_INPUTS := flow/settings.tcl flow/parasitics.tcl flow/extract.tcl flow/closure.tcl flow/routing.tcl \
    flow/report.tcl
FINISH_INPUTS := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/finish.tcl flow/report.tcl
else
FLOW_DIR := flow/$(DESIGN)
include $(FLOW_DIR)/level.mk
endif
export LEVEL_FLOW_DIR := $(FLOW_DIR)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_INPUTS) $(KIT_FILES))

$(BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_INPUTS) $(KIT_FILES))

$(BUILD)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CTS_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

$(BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

$(BUILD)/eco/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

$(CLOSURE_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CLOSURE_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

$(FINAL_DIR)/inputs.sha256: $(FINISH_START_DB) FORCE
	$(call stamp,$(FINISH_START_DB) $(FUNC_SDC) $(SHIFT_SDC) $(FINISH_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

include tools/tools.mk
ifeq ($(ECO_LEVEL),)
ifneq ($(DESIGN),gaibandha_cal)
include tools/$(DESIGN).mk
endif
endif
ifneq ($(CONTROL_DB),)
include tools/control_reset.mk
endif

# The clock report reads the corner SPEFs of the views
SLOW_SPEF := $(VIEWS_DIR)/$(DESIGN)_slow.spef
FAST_SPEF := $(VIEWS_DIR)/$(DESIGN)_fast.spef
include scripts/checks.mk
include tools/equivalence.mk
include tools/mutant_proofs.mk
include scripts/verif.mk
include scripts/study.mk
include scripts/flat.mk
include scripts/floorplan_x4.mk
include scripts/merged.mk
include scripts/frozen.mk
# The ECO level's tool commands, after the equivalence rules that its proof builds on
ifneq ($(ECO_LEVEL),)
include tools/$(ECO_LEVEL).mk
endif

# GDS of the routed design
# KLayout takes the DEF's wiring with absolute LEF paths, so that no via is lost, and the
# cells' own layouts from the kit.
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
PYTHON_EXE ?= python3

$(FINAL_GDS): $(FINAL_DB) flow/merge_gds.py
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DIR)/$(DESIGN).def $@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

# Hand-off views
# The SPEF of each corner is the sign-off command's extraction of the final DEF, which its
# parasitics check writes: the kit's extraction rules are nominal only, so that check scales
# their capacitance by 1.12 (slow, max RC) or 0.88 (fast, min RC). Handing over the same
# parasitics that the layout was signed off with keeps the Liberty models and the SDC figures
# to sign-off's timing. Each Liberty model is written in a session of its own, from the
# functional constraints without set_driving_cell. The SDC of each mode is the mode's own,
# read on the routed design with both corners loaded and written out with every figure
# resolved.
VIEW_SIGNOFF := $(VIEWS_DIR)/signoff
VIEW_SIGNOFF_SPEFS := $(VIEW_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    $(VIEW_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
    _func.sdc _shift.sdc)
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -f $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DB)
	@mkdir -p $(@D)
	ln -f $(FINAL_DIR)/$(DESIGN).v $@

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_SIGNOFF_SPEFS) &: $(FINAL_DB)
	rm -rf $(VIEW_SIGNOFF)
	@mkdir -p $(VIEWS_DIR)
	signoff run signoff/$(DESIGN).toml --only parasitics -D build=$(BUILD) \
	    --out $(VIEW_SIGNOFF) -j $(THREADS) > $(VIEWS_DIR)/signoff.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/signoff.log; exit 1; }
	test -s $(word 1,$(VIEW_SIGNOFF_SPEFS)) && test -s $(word 2,$(VIEW_SIGNOFF_SPEFS))

$(VIEWS_DIR)/$(DESIGN)_slow.spef: $(word 1,$(VIEW_SIGNOFF_SPEFS))
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_fast.spef: $(word 2,$(VIEW_SIGNOFF_SPEFS))
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_slow.lib

# Checks of the views
# Port conditions and tolerances of the checks, as the integration notes state them
VIEW_CHECK_DIR := $(BUILD)/view_checks
PORT_SLEW := 0.1
PORT_LOAD := 0.020
LIBERTY_TOLERANCE := 0.010
SDC_TOLERANCE := 0.001

# Flow for continuous integration
# The full-size flow through the closure stage, then the checks of the routed design against
# the faults that signoff/pending lists.
export PENDING := signoff/pending
ci_flow: $(CLOSURE_DB) flow/ci_check.tcl
	$(MAKE) ci_check

# Sign-off from a clean build
# Every stage is built again, the ECO included, before the whole sign-off run and the
# project's own checks. Both are run, and the target fails if either fails.
# SIGNOFF_FLAGS=--release makes the whole run the release run, with the release bars.
SIGNOFF_FLAGS ?=
ifneq ($(ECO_LEVEL),)
# The ECO level's sign-off target stands in its make include.
else ifeq ($(DESIGN),gaibandha_cal)
signoff:
	rm -rf $(BUILD)
	$(MAKE) finish views
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) checks equivalence_final scan_shift lms_loop lms_loop_bad || status=1; \
	    $(MAKE) xcheck XCHECK_NETLIST=$(FINAL_DIR)/$(DESIGN).v || status=1; exit $$status
else
# The partition is made by a make of its own, which must not inherit the top level's exports
# (the partition's own GDS among the layouts to merge).
PARTITION_MAKE := DESIGN=cal_channel MERGE_MACRO_GDS= MERGE_MACRO_LEF=

# The derivative: release 2.0's layouts first, the starts of the frozen checks and of the top
# level's refit, then the partition, since the top's levels check reads its whole run, then
# the top level on the partition's views, then the checks across both levels. The top's
# synthesis is built on its own, since the refitted layout does not start from it, and its
# sign-off compares the final netlist with it. Its scan chains are release 2.0's, so the scan
# shift takes their lengths from the summary of release 2.0's placement.
KEPT_TOP_PLACE_SUMMARY := build/frozen_start/source/build/gaibandha_cal_x4/place/place.txt
# With DESIGN=cal_channel it ends after the partition. The DRC of the merged layout (make merged_drc,
# about 45 minutes) runs on the same build as a run of its own.
signoff:
	rm -rf build/cal_channel $(if $(filter gaibandha_cal_x4,$(DESIGN)),build/gaibandha_cal_x4)
	$(MAKE) frozen_start
	$(MAKE) finish views $(PARTITION_MAKE)
	signoff run signoff/cal_channel.toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) equivalence_final $(PARTITION_MAKE) VERIF_DIR=build/verif_cal_channel || status=1; \
	    $(MAKE) -k check_views check_views_bad clock_window clock_window_bad $(PARTITION_MAKE) || status=1; \
	    [ "$(DESIGN)" = cal_channel ] && exit $$status; \
	    $(MAKE) synth finish views DESIGN=gaibandha_cal_x4 || exit 1; \
	    signoff run signoff/gaibandha_cal_x4.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) equivalence_final DESIGN=gaibandha_cal_x4 VERIF_DIR=build/verif_gaibandha_cal_x4 || status=1; \
	    $(MAKE) -k check_views check_views_bad partition_gds partition_gds_bad \
	        release_layout release_layout_bad model_error DESIGN=gaibandha_cal_x4 || status=1; \
	    $(MAKE) -k flat_timing scan_shift_x4 tm2_spacing_x4 reset_crossings_x4 lms_loop lms_loop_bad \
	        X4_SCAN_TOP_SUMMARY=$(KEPT_TOP_PLACE_SUMMARY) || status=1; \
	    $(MAKE) xcheck_x4 || status=1; exit $$status
endif

# Layout picture of the routed design
# ImageMagick cuts the colours to 16, which keeps the file to some tens of kilobytes.
$(PICTURE): $(FINAL_DB) flow/picture.tcl
	DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$(FINAL_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	convert $(FINAL_DIR)/layout.png -colors 16 $@

# Picture of the core_clk clock tree over the floorplan
# KLayout's Python draws the trunk, the H-tree levels, the taps and balance buffers, the SRAM
# subtrees and the leaf buffers from the final DEF, with the routed wire segments of their nets;
# cell sizes and the SRAM's A_CLK pin come from the LEF files. ImageMagick keeps 16 colours.
CLOCK_PICTURE ?= doc/clock_tree.png
.PHONY: clock_picture
clock_picture: $(CLOCK_PICTURE)
$(CLOCK_PICTURE): $(FINAL_DB) flow/clock_picture.py
	$(PYTHON_EXE) flow/clock_picture.py $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/clock_tree.png \
	    > $(FINAL_DIR)/clock_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/clock_picture.log; exit 1; }
	head -1 $(FINAL_DIR)/clock_picture.log
	convert $(FINAL_DIR)/clock_tree.png -colors 16 $@

# Floorplan and scan targets of the placed design
check_floorplan: $(PLACE_DB)
	DEF=$(BUILD)/place/$(DESIGN).def NETLIST=$(SYNTH_NETLIST) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Reference model cases and the testbench
model:
	python3 model/gen_cases.py

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
