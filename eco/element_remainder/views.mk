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
