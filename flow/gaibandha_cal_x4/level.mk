# Inputs of each stage of gaibandha_cal_x4, included by the Makefile

BLACKBOXES := cal_channel

# Element update form and CONTROL's reset value of the derivative
RTL_DEFINES := ELEMENT_REMAINDER ADAPT_RESET_CLEAR

# Partition views
# The final views of the partition's build by default. Early views (a LEF after the
# partition's floorplan, Liberty after its clock tree) are passed on make's command line.
CHANNEL_VIEWS := build/cal_channel/views
CHANNEL_LEF := $(CHANNEL_VIEWS)/cal_channel.lef
CHANNEL_SLOW_LIB := $(CHANNEL_VIEWS)/cal_channel_slow.lib
CHANNEL_FAST_LIB := $(CHANNEL_VIEWS)/cal_channel_fast.lib
CHANNEL_GDS := $(CHANNEL_VIEWS)/cal_channel.gds
export CHANNEL_LEF CHANNEL_SLOW_LIB CHANNEL_FAST_LIB CHANNEL_GDS
CHANNEL_TIMING := $(CHANNEL_SLOW_LIB) $(CHANNEL_FAST_LIB)

# Scripts of each stage, with the shared scripts that they source
LEVEL := flow/gaibandha_cal_x4
COMMON := $(LEVEL)/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/report.tcl $(LEVEL)/report_level.tcl \
    $(LEVEL)/latency.tcl
FLOORPLAN_INPUTS := $(LEVEL)/settings.tcl flow/setup.tcl flow/parasitics.tcl $(LEVEL)/floorplan.tcl \
    $(LEVEL)/macros.tcl $(LEVEL)/pins.tcl $(LEVEL)/columns.tcl flow/scan.tcl $(LEVEL)/pdn.tcl $(CHANNEL_LEF)
PLACE_INPUTS := $(COMMON) flow/scan.tcl $(LEVEL)/scan.tcl $(LEVEL)/columns.tcl $(LEVEL)/antennas.tcl \
    $(LEVEL)/place.tcl $(CHANNEL_SLOW_LIB)
CTS_INPUTS := $(COMMON) $(LEVEL)/antennas.tcl $(LEVEL)/cts.tcl $(LEVEL)/clock_tree.tcl $(LEVEL)/clock_balance.tcl \
    $(CHANNEL_TIMING)
ROUTE_INPUTS := $(COMMON) $(LEVEL)/antennas.tcl flow/route.tcl $(LEVEL)/route_level.tcl flow/routing.tcl \
    $(CHANNEL_TIMING)
ECO_INPUTS := $(COMMON) flow/extract.tcl $(LEVEL)/antennas.tcl flow/eco.tcl $(LEVEL)/eco_level.tcl $(CHANNEL_TIMING)
CLOSURE_INPUTS := $(COMMON) flow/extract.tcl $(LEVEL)/antennas.tcl flow/closure.tcl $(LEVEL)/closure_level.tcl \
    flow/routing.tcl $(CHANNEL_TIMING)
FINISH_INPUTS := $(COMMON) flow/extract.tcl flow/finish.tcl $(CHANNEL_TIMING)

# The CI check of the routed top finds the four partitions and eight SRAMs
export LEVEL_MACRO_COUNT := 12

# Kept layout
# Release 2.1 keeps release 2.0's top level: its closure database, rebuilt from the release's
# commit by make frozen_start, is refitted with the partition's new views and goes on to the
# finish stage. The top's own stages up to closure still build, for CI and for comparison.
REFIT_START := build/frozen_start/source/build/gaibandha_cal_x4/closure/gaibandha_cal_x4.odb
REFIT_START_SUMMARY := build/frozen_start/source/build/gaibandha_cal_x4/final/finish.txt
REFIT_DB := $(BUILD)/refit/gaibandha_cal_x4.odb
REFIT_INPUTS := $(COMMON) flow/extract.tcl $(LEVEL)/antennas.tcl $(LEVEL)/eco_level.tcl $(LEVEL)/refit.tcl \
    $(CHANNEL_TIMING) $(CHANNEL_LEF)

$(BUILD)/refit/inputs.sha256: $(REFIT_START) FORCE
	$(call stamp,$(REFIT_START) $(REFIT_START_SUMMARY) $(FUNC_SDC) $(SHIFT_SDC) $(REFIT_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))

# Release 2.2 resets CONTROL's adapt bits to 0, a change made on the refitted database
CONTROL_START_DB := $(REFIT_DB)
CONTROL_INPUTS := $(COMMON) flow/extract.tcl flow/routing.tcl $(LEVEL)/antennas.tcl $(LEVEL)/eco_level.tcl \
    eco/control_reset/reset_clear.tcl eco/control_reset/change.tcl $(CHANNEL_TIMING) $(CHANNEL_LEF)
CONTROL_DB := $(BUILD)/control/gaibandha_cal_x4.odb
FINISH_START_DB = $(CONTROL_DB)

$(BUILD)/control/inputs.sha256: $(CONTROL_START_DB) FORCE
	$(call stamp,$(CONTROL_START_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CONTROL_INPUTS) $(KIT_FILES) $(FAST_KIT_FILES))
