# Floorplan and scan check of a placed level of the four-channel derivative, included by the Makefile
#
# make check_floorplan_level DESIGN=cal_channel (or DESIGN=gaibandha_cal_x4) checks the placed
# DEF as it stands in the level's build folder, without running the place stage first.

FLOORPLAN_LEVEL_DIR := build/checks_floorplan_x4
FLOORPLAN_LEVEL_DEF := $(BUILD)/place/$(DESIGN).def
FLOORPLAN_LEVEL_SCRIPT := scripts/check_floorplan_x4.tcl

# The top reads the partition's LEF (CHANNEL_LEF, from the level's make include) and its
# synthesized netlist for the outline rule. Its timing views are not needed.
FLOORPLAN_CHANNEL_NETLIST := build/cal_channel/synth/cal_channel.v
FLOORPLAN_LEVEL_ENV = DESIGN=$(DESIGN) PLACE_DB=$(PLACE_DB) NETLIST=$(SYNTH_NETLIST) \
    CHANNEL_NETLIST=$(FLOORPLAN_CHANNEL_NETLIST) CHANNEL_SLOW_LIB= CHANNEL_FAST_LIB=

# Arguments: DEF, log
define floorplan_level_run
$(FLOORPLAN_LEVEL_ENV) DEF=$(1) openroad -no_splash -no_init -threads 1 -exit $(FLOORPLAN_LEVEL_SCRIPT) > $(2) 2>&1
endef

.PHONY: check_floorplan_level check_floorplan_level_bad

check_floorplan_level:
	@mkdir -p $(FLOORPLAN_LEVEL_DIR)
	@$(call floorplan_level_run,$(FLOORPLAN_LEVEL_DEF),$(FLOORPLAN_LEVEL_DIR)/$(DESIGN).log); \
	    status=$$?; grep -v -e '^\[INFO' $(FLOORPLAN_LEVEL_DIR)/$(DESIGN).log; exit $$status

# Bad inputs
# Copies of the placed DEF with one fault each. A pin is moved to the top edge by giving its
# FIXED point the die's height less the pin's half length, and a partition is flipped by
# changing its orientation. The target passes only when the check fails on every copy with the
# message that names the fault.
FLOORPLAN_BAD_DIR := $(FLOORPLAN_LEVEL_DIR)/$(DESIGN)_bad
FLOORPLAN_PIN_TO_TOP = awk -v pin='$(1)' '$$1 == "DIEAREA" { top = $$8 - 360 } \
    $$1 == "-" && $$2 == pin && $$3 == "+" && $$4 == "NET" { moving = 1 } \
    moving && $$1 == "+" && $$2 == "FIXED" { $$0 = "        + FIXED ( " $$4 " " top " ) N ;"; moving = 0; moved++ } \
    { print } END { exit moved != 1 }'
FLOORPLAN_FLIP = INSTANCE='$(1)' awk '$$1 == "-" && $$2 == ENVIRON["INSTANCE"] && $$4 == "+" && $$5 == "FIXED" \
    && $$NF == ";" && $$(NF - 1) == "N" { $$(NF - 1) = "FN"; $$0 = "    " $$0; flipped++ } \
    { print } END { exit flipped != 1 }'

ifeq ($(DESIGN),gaibandha_cal_x4)
FLOORPLAN_BAD_CASES := pin flip
FLOORPLAN_BAD_EDIT_pin = $(call FLOORPLAN_PIN_TO_TOP,mod_sel[61])
FLOORPLAN_BAD_MESSAGE_pin := FAIL port mod_sel[61] is on the top edge, not the bottom edge
FLOORPLAN_BAD_EDIT_flip = $(call FLOORPLAN_FLIP,u_core.g_channel\[2\].u_channel)
FLOORPLAN_BAD_MESSAGE_flip := FAIL partition of channel 2 is MY, not R0
else
FLOORPLAN_BAD_CASES := pin
FLOORPLAN_BAD_EDIT_pin = $(call FLOORPLAN_PIN_TO_TOP,mod_sel[0])
FLOORPLAN_BAD_MESSAGE_pin := FAIL port mod_sel[0] is on the top edge, not the bottom edge
endif

# Arguments: case
define floorplan_bad_case
	@$(FLOORPLAN_BAD_EDIT_$(1)) $(FLOORPLAN_LEVEL_DEF) > $(FLOORPLAN_BAD_DIR)/$(1).def \
	    || { echo "check_floorplan_level_bad: the $(1) edit did not apply once"; exit 1; }
	@test $$(diff $(FLOORPLAN_LEVEL_DEF) $(FLOORPLAN_BAD_DIR)/$(1).def | grep -c '^>') -eq 1 \
	    || { echo "check_floorplan_level_bad: the $(1) copy does not differ in exactly one line"; exit 1; }
	@$(call floorplan_level_run,$(FLOORPLAN_BAD_DIR)/$(1).def,$(FLOORPLAN_BAD_DIR)/$(1).log); \
	    status=$$?; grep -h '^FAIL\|^check_floorplan_level\|^Error' $(FLOORPLAN_BAD_DIR)/$(1).log; \
	    if [ $$status -ne 0 ] && grep -qxF '$(FLOORPLAN_BAD_MESSAGE_$(1))' $(FLOORPLAN_BAD_DIR)/$(1).log; then \
	        echo "PASS: the check fails on the $(1) copy of $(DESIGN)"; \
	    else echo "check_floorplan_level_bad: the check did not fail on the $(1) copy with its message (exit $$status)"; \
	        exit 1; fi

endef

check_floorplan_level_bad:
	@rm -rf $(FLOORPLAN_BAD_DIR); mkdir -p $(FLOORPLAN_BAD_DIR)
	@test -s $(FLOORPLAN_LEVEL_DEF) || { echo "check_floorplan_level_bad: no $(FLOORPLAN_LEVEL_DEF)"; exit 1; }
	$(foreach case,$(FLOORPLAN_BAD_CASES),$(call floorplan_bad_case,$(case)))
