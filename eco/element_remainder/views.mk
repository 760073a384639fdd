# Hand-off views of the ECO level and their checks, included by level.mk

# Parasitics of the views
# The views rule names the configuration by DESIGN, which is gaibandha_cal at this level, so the
# sign-off extraction is pointed at the ECO's own configuration here. private keeps the final
# database's rule from inheriting the name.
$(VIEWS_DIR)/signoff/parasitics/slow_1p08V_125C.spef $(VIEWS_DIR)/signoff/parasitics/fast_1p32V_m40C.spef: \
    private DESIGN := gaibandha_cal_eco

# View checks
# The Liberty check runs in sta on both sides, so the flat side is not timed by the tool that
# wrote the models. The pin check reads the released level's floorplan settings, which this
# level's settings only source.
LIBERTY_SESSION := sta_session
LEF_PIN_SETTINGS := flow/settings.tcl
LEVEL_VIEW_CHECKS := check_lef_equal

# LEF against release 1.1's
# The chip keeps release 1.1's LEF, so the pins (names, directions, antenna figures, shapes and
# layers) and the outline must be those of release 1.1's LEF as make rebuilds it.
RELEASED_LEF := build/gaibandha_cal/views/gaibandha_cal.lef
LEF_COMPARE = $(PYTHON_EXE) scripts/compare_lef.py --design $(DESIGN)
.PHONY: check_lef_equal check_lef_equal_bad

check_lef_equal:
	@[ -s $(RELEASED_LEF) ] || { echo "check_lef_equal: $(RELEASED_LEF) is missing, make views DESIGN=gaibandha_cal writes it"; exit 1; }
	$(LEF_COMPARE) $(RELEASED_LEF) $(VIEWS_DIR)/$(DESIGN).lef

# A copy with pn_out[0] moved along the bottom edge by one track (0.48 um) must fail.
check_lef_equal_bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "pn_out[0]" && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } \
	    { print } END { exit !moved }' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEW_CHECK_DIR)/moved_pin.lef \
	    || { echo "check_lef_equal_bad: the LEF has no shape of pn_out[0] to move"; exit 1; }
	@$(LEF_COMPARE) $(RELEASED_LEF) $(VIEW_CHECK_DIR)/moved_pin.lef > $(VIEW_CHECK_DIR)/moved_pin.log; code=$$?; \
	grep '^FAIL' $(VIEW_CHECK_DIR)/moved_pin.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL pin pn_out\[0\] shapes are Metal2 RECT ' $(VIEW_CHECK_DIR)/moved_pin.log \
	    || { echo "check_lef_equal_bad: the check did not fail on pn_out[0] moved by one track"; exit 1; }
	@echo "PASS: the LEF comparison fails on pn_out[0] moved by one track"


# Metal5 straps
# The ECO's configuration freezes TopVia1 to TopMetal2, which carry no signal wire. The Metal5
# straps over the SRAMs share their layer with signal wires, so the special nets' shapes on
# Metal5, with the Via4 and TopVia1 vias that land on it, are compared here with release 1.1's
# final DEF. Both DEFs are read as they stand: no rule of the build is a prerequisite.
STRAP_START_DEF := build/gaibandha_cal/final/gaibandha_cal.def
STRAP_DEF := $(FINAL_DIR)/$(DESIGN).def
STRAP_CHECK = $(PYTHON_EXE) scripts/compare_straps.py --layer Metal5 --lef $(TECH_LEF)
STRAP_BAD_DIR := $(BUILD)/eco_straps_bad
.PHONY: eco_straps eco_straps_bad

eco_straps:
	@[ -s $(STRAP_START_DEF) ] || { echo "eco_straps: $(STRAP_START_DEF) is missing, make released_def writes it"; exit 1; }
	$(STRAP_CHECK) $(STRAP_START_DEF) $(STRAP_DEF)

# Faulty copies: the first VSS strap on Metal5 moved up by one track (0.42 um), every Metal5 strap
# turned into a Metal4 one, the SPECIALNETS section cut off in the middle, and no DEF at all.
# The last three are copies up to the end of SPECIALNETS, where the check stops reading.
eco_straps_bad:
	@rm -rf $(STRAP_BAD_DIR); mkdir -p $(STRAP_BAD_DIR)
	@awk '/^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 } inside && $$1 == "-" { net = $$2 } \
	    inside && net == "VSS" && !moved && / Metal5 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$$/ { \
	        $$(NF - 5) += 420; $$(NF - 1) += 420; $$0 = "      " $$0; moved = 1 } \
	    { print } END { exit !moved }' $(STRAP_DEF) > $(STRAP_BAD_DIR)/moved.def \
	    || { echo "eco_straps_bad: no VSS strap on Metal5 to move"; exit 1; }
	@awk '/^SPECIALNETS/ { inside = 1 } inside && / Metal5 [1-9][0-9]* \+ SHAPE STRIPE / { sub(/ Metal5 /, " Metal4 ") } \
	    { print } /^END SPECIALNETS/ { exit }' $(STRAP_DEF) > $(STRAP_BAD_DIR)/no_straps.def
	@awk '/^SPECIALNETS/ { inside = 1 } inside && ++lines > 1000 { exit } { print }' $(STRAP_DEF) > $(STRAP_BAD_DIR)/cut.def
	@bad=$(STRAP_BAD_DIR); \
	$(STRAP_CHECK) $(STRAP_START_DEF) $$bad/moved.def > $$bad/moved.log; code=$$?; grep '^FAIL' $$bad/moved.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL only in the changed DEF: VSS wire STRIPE ' $$bad/moved.log \
	    || { echo "eco_straps_bad: the check did not fail on a VSS strap moved by one track"; exit 1; }; \
	$(STRAP_CHECK) $(STRAP_START_DEF) $$bad/no_straps.def > $$bad/no_straps.log; code=$$?; grep '^FAIL' $$bad/no_straps.log; \
	[ $$code -eq 2 ] && grep -q '^FAIL compare_straps: .*no_straps.def: VDD has no strap on Metal5' $$bad/no_straps.log \
	    || { echo "eco_straps_bad: the check did not fail on a DEF without straps on Metal5"; exit 1; }; \
	$(STRAP_CHECK) $(STRAP_START_DEF) $$bad/cut.def > $$bad/cut.log; code=$$?; grep '^FAIL' $$bad/cut.log; \
	[ $$code -eq 2 ] && grep -q '^FAIL compare_straps: .*cut.def ends inside its SPECIALNETS section' $$bad/cut.log \
	    || { echo "eco_straps_bad: the check did not fail on a cut SPECIALNETS section"; exit 1; }; \
	$(STRAP_CHECK) $(STRAP_START_DEF) $$bad/missing.def > $$bad/missing.log; code=$$?; grep '^FAIL' $$bad/missing.log; \
	[ $$code -eq 2 ] && grep -q '^FAIL compare_straps: cannot read .*missing.def' $$bad/missing.log \
	    || { echo "eco_straps_bad: the check did not fail on a missing DEF"; exit 1; }
	@echo "PASS: the strap check fails on a moved VSS strap, on a DEF without Metal5 straps, on a cut SPECIALNETS section and on a missing DEF"
