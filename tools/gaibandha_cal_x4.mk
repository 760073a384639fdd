# Tool commands of the level gaibandha_cal_x4, included by the Makefile

# GDS
# The partition's layout joins the cells' and the SRAM's, and a new one makes the GDS again.
export MERGE_MACRO_GDS := $(CHANNEL_GDS)
export MERGE_MACRO_LEF := $(CHANNEL_LEF)
$(FINAL_GDS): $(CHANNEL_GDS) $(CHANNEL_LEF)

# Refit of the kept layout
.PHONY: refit
refit: $(REFIT_DB)

$(REFIT_DB): $(BUILD)/refit/inputs.sha256
	rm -f $@
	STAGE_DIR=$(BUILD)/refit START_DB=$(REFIT_START) START_SUMMARY=$(REFIT_START_SUMMARY) \
	    $(LAYPNR) -log $(BUILD)/refit/refit.log $(FLOW_DIR)/refit.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/refit/refit.log; exit 1; }
	test -s $@

# Layout picture of the routed design, as the released level's, kept in the build folder
LAYOUT_PICTURE := $(FINAL_DIR)/layout.png
.PHONY: layout_picture
layout_picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DB) $(call stage_script,picture)
	DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$(FINAL_DIR)/layout_drawn.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit $(call stage_script,picture) > $(FINAL_DIR)/picture.log 2>&1 \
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

# Pictures of the derivative for the documents
# Drawn from the final DEFs alone, so that no stage is redone for them. ImageMagick keeps 16
# colours and leaves out the date chunks, so that the same DEF gives the same file.
PICTURE_DIR := build/pictures_x4
CHANNEL_DEF := build/cal_channel/final/cal_channel.def
PICTURE_NOTE = -define png:exclude-chunks=date,time -set comment "Drawn by $(1) (make $(2) DESIGN=$(DESIGN))"
.PHONY: picture_x4 clock_picture_x4
picture_x4: doc/layout_x4.png doc/layout_cal_channel.png
clock_picture_x4: doc/clock_tree_x4.png

doc/layout_x4.png: $(FINAL_DIR)/$(DESIGN).def $(CHANNEL_LEF) $(FLOW_DIR)/layout_picture.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(PICTURE_DIR)
	DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$(PICTURE_DIR)/layout_x4.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit $(FLOW_DIR)/layout_picture.tcl > $(PICTURE_DIR)/layout_x4.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/layout_x4.log; exit 1; }
	convert $(PICTURE_DIR)/layout_x4.png -colors 16 \
	    $(call PICTURE_NOTE,$(FLOW_DIR)/layout_picture.tcl,picture_x4) $@

doc/layout_cal_channel.png: $(CHANNEL_DEF) flow/cal_channel/layout_picture.tcl flow/cal_channel/settings.tcl
	@mkdir -p $(PICTURE_DIR)
	DEF=$(CHANNEL_DEF) PICTURE=$(PICTURE_DIR)/layout_cal_channel.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit flow/cal_channel/layout_picture.tcl \
	    > $(PICTURE_DIR)/layout_cal_channel.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout_cal_channel.log; exit 1; }
	convert $(PICTURE_DIR)/layout_cal_channel.png -colors 16 \
	    $(call PICTURE_NOTE,flow/cal_channel/layout_picture.tcl,picture_x4) $@

# KLayout's Python draws the top's core_clk tree from the top's final DEF, with each
# partition's own tree from the partition's final DEF, cell sizes and pins from the LEF files.
doc/clock_tree_x4.png: $(FINAL_DIR)/$(DESIGN).def $(CHANNEL_DEF) $(CHANNEL_LEF) $(FLOW_DIR)/clock_picture.py
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) $(FLOW_DIR)/clock_picture.py $(FINAL_DIR)/$(DESIGN).def $(CHANNEL_DEF) \
	    $(PICTURE_DIR)/clock_tree_x4.png > $(PICTURE_DIR)/clock_picture.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/clock_picture.log; exit 1; }
	head -1 $(PICTURE_DIR)/clock_picture.log
	convert $(PICTURE_DIR)/clock_tree_x4.png -colors 16 \
	    $(call PICTURE_NOTE,$(FLOW_DIR)/clock_picture.py,clock_picture_x4) $@

# The released level's picture rules would draw this level's DEF into the released level's
# pictures, so they are refused with this level.
ifneq ($(filter picture clock_picture $(PICTURE) doc/clock_tree.png,$(MAKECMDGOALS)),)
$(error picture and clock_picture draw the released level; this level's pictures are picture_x4 and clock_picture_x4)
endif

# View checks
# The flat side of the Liberty check links the partition's netlist into each of its four
# instances and reads its SPEF under each, in sta. The SDC check reads the partition's LEF and
# Liberty views, as the views were written.
LIBERTY_SESSION := sta_session
LIBERTY_CHECK_ENV += PARTITION=cal_channel PARTITION_VIEWS=$(CHANNEL_VIEWS) PARTITION_COPIES=4
SDC_CHECK_ENV += PARTITION_LEF=$(CHANNEL_LEF) PARTITION_SLOW_LIB=$(CHANNEL_SLOW_LIB) \
    PARTITION_FAST_LIB=$(CHANNEL_FAST_LIB)

# Model error of the partition at the top level's transitions
# The partition's Liberty models against the partition's flat timing, both in sta, first with
# each input at the largest transition that the top level gives it (partition_pin_slews.tcl),
# then with every input at each midpoint between the models' transition index points. A study:
# it stops only where a session could not run, and lists each figure over the check's tolerance.
MODEL_ERROR_DIR := $(BUILD)/model_error
MODEL_ERROR_ENV = DESIGN=cal_channel VIEWS_DIR=$(CHANNEL_VIEWS) PORT_LOAD=$(PORT_LOAD) TOLERANCE=$(LIBERTY_TOLERANCE)
.PHONY: model_error
model_error:
	@rm -rf $(MODEL_ERROR_DIR); mkdir -p $(MODEL_ERROR_DIR)
	@status=0; for corner in slow typ fast; do \
	    wires=$$corner; [ $$corner = typ ] && wires=slow; \
	    CORNER=$$corner SPEF_CORNER=$$wires TOP=$(DESIGN) TOP_VIEWS=$(VIEWS_DIR) PARTITION=cal_channel \
	        PARTITION_VIEWS=$(CHANNEL_VIEWS) PARTITION_COPIES=4 TABLE=$(MODEL_ERROR_DIR)/slews_$$corner.txt \
	        $(call sta_session,scripts/partition_pin_slews.tcl,$(MODEL_ERROR_DIR)/slews_$$corner.log) \
	        || { tail -3 $(MODEL_ERROR_DIR)/slews_$$corner.log; exit 1; }; \
	    grep '^partition_pin_slews' $(MODEL_ERROR_DIR)/slews_$$corner.log; \
	    $(call view_sessions,scripts/check_liberty.tcl,$(MODEL_ERROR_DIR)/$${corner}_top,$(MODEL_ERROR_ENV) \
	        CORNER=$$corner PORT_SLEW=$(PORT_SLEW) PORT_SLEWS=$(MODEL_ERROR_DIR)/slews_$$corner.txt,flat,model,sta_session) \
	        | grep -E '^(FAIL|liberty [a-z]+( overall|:))'; \
	    [ $$code -le 1 ] || status=1; \
	    midpoints=$$($(PYTHON_EXE) scripts/compare_liberty.py midpoints $(CHANNEL_VIEWS)/cal_channel_$$corner.lib) || exit 1; \
	    for slew in $$midpoints; do \
	        echo "model_error: $$corner, every input at $$slew ns"; \
	        $(call view_sessions,scripts/check_liberty.tcl,$(MODEL_ERROR_DIR)/$${corner}_$${slew},$(MODEL_ERROR_ENV) \
	            CORNER=$$corner PORT_SLEW=$$slew,flat,model,sta_session) | grep -E '^(FAIL|liberty [a-z]+( overall|:))'; \
	        [ $$code -le 1 ] || status=1; \
	    done; \
	done; \
	[ $$status -eq 0 ] || { echo "model_error: a session could not run"; exit 1; }; \
	echo "model_error: done, tables and logs in $(MODEL_ERROR_DIR)"

# Study of the model writer's two habits
# The sg13g2_a22oi_1 arcs on the earliest paths of s_axil_wstrb[1] and [3], timed in laypnr,
# which writes the models, and in sta, at both corners; and the partition's setup figure of
# read_index[5] in laypnr as the other inputs' transition grows to the end of the model's axis.
MODEL_STUDY_DIR := $(BUILD)/model_study
MODEL_STUDY_PORTS := s_axil_wstrb[1] s_axil_wstrb[3]
.PHONY: model_study
model_study:
	@rm -rf $(MODEL_STUDY_DIR); mkdir -p $(MODEL_STUDY_DIR)
	@for corner in slow fast; do \
	    for timer in laypnr sta; do \
	        log=$(MODEL_STUDY_DIR)/arcs_$${corner}_$$timer.log; \
	        if [ $$timer = laypnr ]; then run="$(call laypnr_session,scripts/arc_timers.tcl,$$log)"; \
	        else run="$(call sta_session,scripts/arc_timers.tcl,$$log)"; fi; \
	        CORNER=$$corner TOP=$(DESIGN) TOP_VIEWS=$(VIEWS_DIR) PARTITION_VIEWS=$(CHANNEL_VIEWS) CAPTURE=axil_clk \
	            PORTS="$(MODEL_STUDY_PORTS)" sh -c "$$run" || { tail -3 $$log; exit 1; }; \
	        echo "== $$timer, $$corner"; \
	        grep -E '^(arc_timers:|[AB][12] [v^] -> Y [v^]|Table value|Delay =|Inputs that switch)' $$log; \
	    done; \
	done
	@log=$(MODEL_STUDY_DIR)/other_inputs.log; \
	CORNER=slow DESIGN=cal_channel VIEWS_DIR=$(CHANNEL_VIEWS) PORT='read_index[5]' SLEWS="0.0 0.0966" \
	    OTHERS="0.0 0.1 0.5 1.263 2.5" $(call laypnr_session,scripts/other_inputs.tcl,$$log) \
	    || { tail -3 $$log; exit 1; }; grep '^other_inputs:' $$log
