# Tool commands of the level gaibandha_cal_x4, included by the Makefile

# GDS
# The partition's layout joins the cells' and the SRAM's, and a new one makes the GDS again.
export MERGE_MACRO_GDS := $(CHANNEL_GDS)
export MERGE_MACRO_LEF := $(CHANNEL_LEF)
$(FINAL_GDS): $(CHANNEL_GDS) $(CHANNEL_LEF)

# Layout picture of the routed design, as the released level's, kept in the build folder
LAYOUT_PICTURE := $(FINAL_DIR)/layout.png
.PHONY: layout_picture
layout_picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DB) $(FLOW_DIR)/picture.tcl
	DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$(FINAL_DIR)/layout_drawn.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit $(FLOW_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	convert $(FINAL_DIR)/layout_drawn.png -colors 16 $@

# Queries on a netlist whose names don't match
# The floorplan stage runs on the synthesized netlist with the wrapper's prefix u_core. renamed
# to u_top., and must stop at its first query, since no SRAM then has the name that the
# settings expect. The target passes only when the stage fails with that message.
QUERY_CHECK_DIR := $(BUILD)/queries_bad
.PHONY: check_queries_bad
check_queries_bad: $(SYNTH_NETLIST)
	rm -rf $(QUERY_CHECK_DIR)
	@mkdir -p $(QUERY_CHECK_DIR)
	sed 's/\\u_core\./\\u_top./g' $(SYNTH_NETLIST) > $(QUERY_CHECK_DIR)/renamed.v
	@if grep -q 'u_core\.' $(QUERY_CHECK_DIR)/renamed.v; then \
	    echo "check_queries_bad: the renamed netlist still holds u_core."; exit 1; fi
	@STAGE_DIR=$(QUERY_CHECK_DIR) NETLIST=$(QUERY_CHECK_DIR)/renamed.v \
	    $(LAYPNR) -log $(QUERY_CHECK_DIR)/floorplan.log $(FLOW_DIR)/floorplan.tcl > /dev/null 2>&1; \
	    code=$$?; grep -h '^Error' $(QUERY_CHECK_DIR)/floorplan.log; \
	    if [ $$code -ne 0 ] && grep -q '^Error: .*found 0 instances of $(SRAM) named by .*, the plan has 8$$' \
	        $(QUERY_CHECK_DIR)/floorplan.log; then \
	        echo "PASS: the floorplan stops when no SRAM matches the plan's names"; \
	    else echo "check_queries_bad: the floorplan did not stop at the SRAM query (exit $$code)"; exit 1; fi
