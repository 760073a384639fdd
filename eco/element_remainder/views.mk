# Hand-off views of release 1.2 and their checks, included by level.mk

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
