# Start layouts of the frozen checks, included by the Makefile
#
# Release 2.1 is held to release 2.0's pins, outline and top-level layout. No routed database is
# committed, so both levels of release 2.0 are built again from its commit in a folder of their
# own, with that commit's flow, and their final DEFs are kept as the starts that the sign-off
# configurations name. The build is redone only when the commit named here changes.

FROZEN_COMMIT := 04d0f52
FROZEN_DIR := build/frozen_start
FROZEN_SOURCE := $(FROZEN_DIR)/source
FROZEN_STARTS := $(FROZEN_DIR)/cal_channel.def $(FROZEN_DIR)/gaibandha_cal_x4.def
# The top's closure database, which the top level's refit stage starts from
FROZEN_TOP_CLOSURE := $(FROZEN_SOURCE)/build/gaibandha_cal_x4/closure/gaibandha_cal_x4.odb \
    $(FROZEN_SOURCE)/build/gaibandha_cal_x4/final/finish.txt

.PHONY: frozen_start
frozen_start: $(FROZEN_STARTS) $(FROZEN_DIR)/gaibandha_cal_x4.v

# The top level's final netlist, the start of its frozen check in the sign-off configuration
$(FROZEN_DIR)/gaibandha_cal_x4.v: $(FROZEN_STARTS)
	cp $(FROZEN_SOURCE)/build/gaibandha_cal_x4/final/gaibandha_cal_x4.v $@

$(FROZEN_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet $(FROZEN_COMMIT)^{commit} > $@.new \
	    || { rm -f $@.new; echo "frozen_start: commit $(FROZEN_COMMIT) is not in this clone"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The source is unpacked without a build link, so its build folder lies inside it. Its make is
# started without this make's command-line variables, which would override its own.
FROZEN_MAKE := env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(FROZEN_SOURCE)

$(FROZEN_STARTS) $(FROZEN_TOP_CLOSURE) &: $(FROZEN_DIR)/commit
	rm -rf $(FROZEN_SOURCE) $(FROZEN_STARTS)
	mkdir -p $(FROZEN_SOURCE)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SOURCE)
	$(FROZEN_MAKE) finish views DESIGN=cal_channel MERGE_MACRO_GDS= MERGE_MACRO_LEF= \
	    > $(FROZEN_DIR)/cal_channel.log 2>&1 || { tail -20 $(FROZEN_DIR)/cal_channel.log; exit 1; }
	$(FROZEN_MAKE) finish views DESIGN=gaibandha_cal_x4 \
	    > $(FROZEN_DIR)/gaibandha_cal_x4.log 2>&1 || { tail -20 $(FROZEN_DIR)/gaibandha_cal_x4.log; exit 1; }
	cp $(FROZEN_SOURCE)/build/cal_channel/final/cal_channel.def $(FROZEN_DIR)/cal_channel.def
	cp $(FROZEN_SOURCE)/build/gaibandha_cal_x4/final/gaibandha_cal_x4.def $(FROZEN_DIR)/gaibandha_cal_x4.def
	sha256sum $(FROZEN_STARTS)

# Released level
# The three-channel level keeps release 1.1's rounding, so its synthesized netlist and final DEF
# must stay byte-equal to those of the release run release1_1 (commit 82043d3), whose sha256
# sums stand here. released_equal_bad compares a copy of the netlist with one cell name changed
# and must fail.
RELEASED_SYNTH_SHA256 := ba6b3f496bc907ff5d8328a8e03f5273cdc0a06c99845751aa7d20cc5940efee
RELEASED_DEF_SHA256 := 6a2d7c48fb6d2be07e4364da1f2fa61f35c6aa6323ef8860ff6efaf11d6b03a5
RELEASED_NETLIST := build/gaibandha_cal/synth/gaibandha_cal.v
RELEASED_DEF := build/gaibandha_cal/final/gaibandha_cal.def
RELEASED_DIR := build/released_equal

# Arguments: file, sha256 sum of release 1.1
define released_compare
	@[ -s $(1) ] || { echo "released_equal: $(1) is missing or empty"; exit 1; }
	@echo "$(2)  $(1)" | sha256sum --check --strict --quiet \
	    || { echo "released_equal: $(1) differs from release 1.1's"; exit 1; }
	@echo "released_equal: $(1) is byte-equal to release 1.1's"
endef

.PHONY: released_netlist released_def released_equal released_equal_bad
released_netlist:
	$(MAKE) synth DESIGN=gaibandha_cal
	$(call released_compare,$(RELEASED_NETLIST),$(RELEASED_SYNTH_SHA256))

released_def:
	$(MAKE) finish DESIGN=gaibandha_cal
	$(call released_compare,$(RELEASED_DEF),$(RELEASED_DEF_SHA256))

released_equal: released_netlist released_def

released_equal_bad: released_netlist
	@mkdir -p $(RELEASED_DIR)
	sed '0,/ _[0-9]*_ (/s// _0_renamed_ (/' $(RELEASED_NETLIST) > $(RELEASED_DIR)/renamed.v
	@cmp -s $(RELEASED_NETLIST) $(RELEASED_DIR)/renamed.v && { echo "released_equal_bad: no cell was renamed"; exit 1; } || true
	@if $(MAKE) --no-print-directory released_check RELEASED_CHECK=$(RELEASED_DIR)/renamed.v > $(RELEASED_DIR)/bad.log 2>&1; then \
	    echo "released_equal_bad: a changed netlist passed"; exit 1; fi
	@grep -q "differs from release 1.1's" $(RELEASED_DIR)/bad.log \
	    || { echo "released_equal_bad: no verdict on the changed netlist, see $(RELEASED_DIR)/bad.log"; exit 1; }
	@echo "released_equal_bad: a netlist with one cell renamed fails, as it must"

.PHONY: released_check
released_check:
	$(call released_compare,$(RELEASED_CHECK),$(RELEASED_SYNTH_SHA256))

# Clock window of the partition
# The re-hardened partition's earliest and latest flop arrivals, at both corners, must stay
# within 30 ps of release 2.0's, as the final summaries of both layouts give them.
# clock_window_bad moves the start's latest slow arrival 50 ps earlier and must fail.
WINDOW_SUMMARY := build/cal_channel/final/finish.txt
WINDOW_START := $(FROZEN_SOURCE)/build/cal_channel/final/finish.txt

.PHONY: clock_window clock_window_bad
clock_window: $(FROZEN_STARTS)
	scripts/check_clock_window.py $(WINDOW_SUMMARY) $(WINDOW_START)

clock_window_bad: $(FROZEN_STARTS)
	@mkdir -p $(FROZEN_DIR)/bad
	awk '$$1 == "clock_arrival" && $$2 == "slow" {$$8 = sprintf("%.3f", $$8 - 0.05)} {print}' $(WINDOW_START) \
	    > $(FROZEN_DIR)/bad/finish.txt
	@status=0; scripts/check_clock_window.py $(WINDOW_SUMMARY) $(FROZEN_DIR)/bad/finish.txt \
	    > $(FROZEN_DIR)/bad/window.log 2>&1 || status=$$?; cat $(FROZEN_DIR)/bad/window.log; \
	    if [ $$status -eq 1 ] && grep -q "slow latest.*OUTSIDE" $(FROZEN_DIR)/bad/window.log; then \
	        echo "clock_window_bad: a start 50 ps earlier fails, as it must"; \
	    else echo "clock_window_bad: no failure on the moved start (exit $$status)"; exit 1; fi

# Kept top level
# Release 2.1.1's refitted top level came out of the finish stage with release 2.0's final DEF
# byte for byte, which this check showed, since the sign-off command refuses a start DEF equal
# to the final one. Release 2.2 adds three gates to that layout, so the check is no longer in
# make signoff and passes at commit b84c4cc only; the sign-off configuration's frozen check now
# compares the layout with release 2.0's final DEF. top_kept_bad moves one cell of a copy and
# must fail.
KEPT_DEF := build/gaibandha_cal_x4/final/gaibandha_cal_x4.def
KEPT_START := $(FROZEN_DIR)/gaibandha_cal_x4.def

.PHONY: top_kept top_kept_bad
top_kept: $(FROZEN_STARTS)
	@[ -s $(KEPT_DEF) ] || { echo "top_kept: $(KEPT_DEF) is missing or empty"; exit 1; }
	@cmp -s $(KEPT_DEF) $(KEPT_START) || { echo "top_kept: $(KEPT_DEF) differs from release 2.0's"; exit 1; }
	@echo "top_kept: $(KEPT_DEF) is byte-equal to release 2.0's final DEF ($$(sha256sum < $(KEPT_START) | cut -c1-16))"

top_kept_bad: $(FROZEN_STARTS)
	@mkdir -p $(FROZEN_DIR)/bad
	awk '!done && $$1 == "-" && / PLACED \( / {sub(/ PLACED \( [0-9]+/, " PLACED ( 480"); done = 1} {print}' \
	    $(KEPT_START) > $(FROZEN_DIR)/bad/moved.def
	@if cmp -s $(FROZEN_DIR)/bad/moved.def $(KEPT_START); then echo "top_kept_bad: no cell was moved"; exit 1; fi
	@if $(MAKE) --no-print-directory top_kept KEPT_DEF=$(FROZEN_DIR)/bad/moved.def > $(FROZEN_DIR)/bad/kept.log 2>&1; then \
	    echo "top_kept_bad: a moved cell passed"; exit 1; fi
	@grep -q "differs from release 2.0's" $(FROZEN_DIR)/bad/kept.log \
	    || { echo "top_kept_bad: no verdict on the moved cell, see $(FROZEN_DIR)/bad/kept.log"; exit 1; }
	@echo "top_kept_bad: a layout with one cell moved fails, as it must"

# Layout of release 2.2
# The partition of release 2.2 is release 2.1's, so its final DEF must stay byte-equal to that
# of a rebuild of release 2.1's commit 75f52ce, and the top level's final DEF to that of the
# build that release 2.2's figures come from; their sha256 sums stand here. The GDS writer
# stamps the time into the file, so the hand-off GDS of each level is compared in content, by
# the name-free hash of every cell's shapes and placements (gds_digest.py). release_layout_bad
# compares a DEF with one cell moved and a partition GDS with one Metal1 wire moved, and must
# fail on both.
RELEASE21_DEFS := build/cal_channel/final/cal_channel.def build/gaibandha_cal_x4/final/gaibandha_cal_x4.def
RELEASE21_DEF_SHA256 := e023fe935b43c7f4c48433496376c09d820489abad6d800986e3ca56658afb31 \
    b822932bef7e445cc4016e8a0f5999d13e06cf55f5f14b6e43749867cc8de1bf
RELEASE21_DEF_RELEASES := 2.1 2.2
RELEASE21_GDS := build/cal_channel/views/cal_channel.gds build/gaibandha_cal_x4/views/gaibandha_cal_x4.gds
RELEASE21_GDS_DIGESTS := cal_channel:ae48ad938f9cf95c5a5315503967a3dc26cd5a3b0a195696946dd1a13e1fe24c \
    gaibandha_cal_x4:91d2fbfe4fce203db99c01a5262ea96f09b334ba2647038bfbb0bce2563fee86
RELEASE21_BAD_DIR := build/release_layout_bad

.PHONY: release_layout release_layout_bad release_layout_compare
release_layout: release_layout_compare

release_layout_compare:
	@status=0; set -- $(RELEASE21_DEF_SHA256); releases="$(RELEASE21_DEF_RELEASES)"; \
	for def in $(RELEASE_DEFS_TO_CHECK); do \
	    release=$${releases%% *}; releases=$${releases#* }; \
	    if [ ! -s $$def ]; then echo "release_layout: $$def is missing or empty"; status=1; \
	    elif echo "$$1  $$def" | sha256sum --check --strict --quiet; then \
	        echo "release_layout: $$def is byte-equal to release $$release's"; \
	    else echo "release_layout: $$def differs from release $$release's"; status=1; fi; shift; \
	done; \
	set -- $(RELEASE21_GDS_DIGESTS); for gds in $(RELEASE_GDS_TO_CHECK); do \
	    $(PYTHON_EXE) scripts/gds_digest.py $$gds $$1 || status=1; shift; \
	done; exit $$status

RELEASE_DEFS_TO_CHECK ?= $(RELEASE21_DEFS)
RELEASE_GDS_TO_CHECK ?= $(RELEASE21_GDS)

release_layout_bad:
	@rm -rf $(RELEASE21_BAD_DIR); mkdir -p $(RELEASE21_BAD_DIR)
	awk '!done && $$1 == "-" && / PLACED \( / {sub(/ PLACED \( [0-9]+/, " PLACED ( 480"); done = 1} {print}' \
	    build/cal_channel/final/cal_channel.def > $(RELEASE21_BAD_DIR)/cal_channel.def
	$(PYTHON_EXE) scripts/make_bad_partition_gds.py build/cal_channel/views/cal_channel.gds \
	    $(RELEASE21_BAD_DIR)/cal_channel.gds cal_channel 8 0 0.48
	@if $(MAKE) --no-print-directory release_layout_compare \
	        RELEASE_DEFS_TO_CHECK="$(RELEASE21_BAD_DIR)/cal_channel.def $(word 2,$(RELEASE21_DEFS))" \
	        RELEASE_GDS_TO_CHECK="$(RELEASE21_BAD_DIR)/cal_channel.gds $(word 2,$(RELEASE21_GDS))" \
	        > $(RELEASE21_BAD_DIR)/compare.log 2>&1; then \
	    cat $(RELEASE21_BAD_DIR)/compare.log; echo "release_layout_bad: a changed layout passed"; exit 1; fi
	@cat $(RELEASE21_BAD_DIR)/compare.log
	@grep -q "cal_channel.def differs from release 2.1's" $(RELEASE21_BAD_DIR)/compare.log \
	    && grep -q "^FAIL .*cal_channel.gds differs in content" $(RELEASE21_BAD_DIR)/compare.log \
	    || { echo "release_layout_bad: no verdict on the moved cell or wire"; exit 1; }
	@echo "release_layout_bad: a DEF with one cell moved and a GDS with one wire moved fail, as they must"
