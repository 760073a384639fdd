# Inputs of each stage of cal_channel, included by the Makefile

# Element update form of the derivative
RTL_DEFINES := ELEMENT_REMAINDER

LEVEL_FLOW := flow/cal_channel
LEVEL_COMMON := $(LEVEL_FLOW)/settings.tcl flow/setup.tcl $(LEVEL_FLOW)/queries.tcl flow/parasitics.tcl
LEVEL_REPORT := flow/report.tcl $(LEVEL_FLOW)/report_level.tcl $(LEVEL_FLOW)/scan_trace.tcl

FLOORPLAN_INPUTS := $(LEVEL_COMMON) $(LEVEL_FLOW)/floorplan.tcl $(LEVEL_FLOW)/pins.tcl flow/scan.tcl \
    $(LEVEL_FLOW)/pdn.tcl
PLACE_INPUTS := $(LEVEL_COMMON) flow/scan.tcl $(LEVEL_FLOW)/scan.tcl $(LEVEL_FLOW)/place.tcl $(LEVEL_REPORT)
CTS_INPUTS := $(LEVEL_COMMON) $(LEVEL_FLOW)/cts.tcl $(LEVEL_FLOW)/clock_tree.tcl $(LEVEL_FLOW)/clock_balance.tcl \
    $(LEVEL_FLOW)/clock_leaves.tcl $(LEVEL_REPORT)
ROUTE_INPUTS := $(LEVEL_COMMON) flow/route.tcl flow/routing.tcl $(LEVEL_REPORT)
ECO_INPUTS := $(LEVEL_COMMON) flow/extract.tcl flow/eco.tcl $(LEVEL_REPORT)
CLOSURE_INPUTS := $(LEVEL_COMMON) flow/extract.tcl flow/closure.tcl $(LEVEL_FLOW)/closure_level.tcl \
    $(LEVEL_FLOW)/clock_leaves.tcl flow/routing.tcl $(LEVEL_REPORT)
FINISH_INPUTS := $(LEVEL_COMMON) flow/extract.tcl flow/finish.tcl $(LEVEL_REPORT)

# The CI check of the routed partition finds no macro in it
export LEVEL_MACRO_COUNT := 0
