# gaibandha_cal, from RTL through placement

DESIGN := gaibandha_cal
BUILD := build/$(DESIGN)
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

# Design
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export RTL_PARAMETERS :=
export FUNC_SDC := constraints/$(DESIGN)_func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Stage results
export SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PLACE_DB := $(BUILD)/place/$(DESIGN).odb
PICTURE := $(BUILD)/place/$(DESIGN).png

.PHONY: synth floorplan place picture check_floorplan cts route finish model bench FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(PICTURE)

cts route finish:
	@echo "make $@: not yet"
	@exit 1

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. Its stamp is
# hashed again on every call and replaced only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(KIT_FILES),$(RTL_PARAMETERS))

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
	    flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl $(KIT_FILES))

$(BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) flow/settings.tcl flow/setup.tcl flow/scan.tcl flow/place.tcl \
	    flow/report.tcl $(KIT_FILES))

include tools/tools.mk

# Layout picture
$(PICTURE): $(PLACE_DB) flow/picture.tcl
	DEF=$(BUILD)/place/$(DESIGN).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Floorplan and scan targets of the placed design
check_floorplan: $(PLACE_DB)
	DEF=$(BUILD)/place/$(DESIGN).def NETLIST=$(SYNTH_NETLIST) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Reference model cases and the testbench
model:
	python3 model/gen_cases.py

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
