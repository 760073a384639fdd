# Scan shift, LMS loop and four-state bench checks, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
VERIF_DIR ?= build/verif

.PHONY: scan_shift lms_loop lms_loop_bad bench_four_state

# Scan shift
# The netlist is that of the finished layout, or of the stage that LAST_STAGE names. The
# chains are stitched at placement, so their lengths come from that stage's summary.
LAST_STAGE ?= final
SCAN_NETLIST ?= $(if $(filter final,$(LAST_STAGE)),$(BUILD)/final/$(DESIGN).v,$(VERIF_DIR)/$(LAST_STAGE)/$(DESIGN).v)
SCAN_SUMMARY ?= $(BUILD)/place/place.txt

scan_shift: $(SCAN_NETLIST)
	SCAN_DIR=$(VERIF_DIR)/scan scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_SUMMARY)

# LMS loop bench on the RTL
# lms_loop_bad asks for a bound below the loop's own latency and passes only when the bench
# runs to its end and fails on that bound.
LMS_LOOP_DIR := $(VERIF_DIR)/lms_loop
LMS_LOOP_FILES := tb/lms_loop_tb.sv rtl/lms_canceller.sv rtl/gated_register.sv rtl/clock_gate.sv \
    tests/xcheck/sg13g2_slgcp_1.v

$(LMS_LOOP_DIR)/Vlms_loop_tb: $(LMS_LOOP_FILES)
	rm -rf $(LMS_LOOP_DIR)
	mkdir -p $(LMS_LOOP_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY --top-module lms_loop_tb \
	    -Mdir $(LMS_LOOP_DIR)/obj $(LMS_LOOP_FILES) > $(LMS_LOOP_DIR)/build.log 2>&1 \
	    || { tail -20 $(LMS_LOOP_DIR)/build.log; exit 1; }
	cp $(LMS_LOOP_DIR)/obj/Vlms_loop_tb $@

lms_loop: $(LMS_LOOP_DIR)/Vlms_loop_tb
	$< +max_latency=7 > $(LMS_LOOP_DIR)/lms_loop.log 2>&1 || { cat $(LMS_LOOP_DIR)/lms_loop.log; exit 1; }
	@grep -E '^(ERROR|FIGURE|SUMMARY|BENCH)' $(LMS_LOOP_DIR)/lms_loop.log
	@grep -q -x 'BENCH PASS' $(LMS_LOOP_DIR)/lms_loop.log

lms_loop_bad: $(LMS_LOOP_DIR)/Vlms_loop_tb
	$< +max_latency=4 > $(LMS_LOOP_DIR)/lms_loop_bad.log 2>&1 || true
	@grep -E '^(ERROR|FIGURE|SUMMARY|BENCH)' $(LMS_LOOP_DIR)/lms_loop_bad.log
	@grep -q -x 'BENCH FAIL' $(LMS_LOOP_DIR)/lms_loop_bad.log \
	    && grep -q '^SUMMARY run lms_loop' $(LMS_LOOP_DIR)/lms_loop_bad.log \
	    && grep -q 'is over the bound of 4$$' $(LMS_LOOP_DIR)/lms_loop_bad.log \
	    || { echo "lms_loop_bad: the bench did not fail on the latency bound of 4"; exit 1; }
	@echo "PASS: the bench fails when the latency bound is 4"

# Bench in the four-state simulator
# Every run of the bench from unknown values, then reset_min from BENCH_SEEDS random
# two-state starts of the design.
BENCH_SEEDS ?= 16

# With DESIGN=gaibandha_cal_eco the bench runs on the patched copy, with the bench defines and runs
# of the ECO level's design JSON, and writes to build/verif_eco/bench.
VERIF_ECO_DIR ?= build/verif_eco

ifneq ($(ECO_LEVEL),)
bench_four_state: eco_source
	BENCH_DIR=$(VERIF_ECO_DIR)/bench BENCH_SEEDS=$(BENCH_SEEDS) BENCH_DESIGN=designs/$(ECO_LEVEL).json \
	    scripts/bench_four_state.sh
else
bench_four_state:
	BENCH_DIR=$(VERIF_DIR)/bench BENCH_SEEDS=$(BENCH_SEEDS) scripts/bench_four_state.sh
endif

.PHONY: bench_four_state_eco
bench_four_state_eco:
	$(MAKE) bench_four_state DESIGN=gaibandha_cal_eco

# The same on the four-channel top, with the bench defines and runs of its design JSON
.PHONY: bench_four_state_x4
VERIF_X4_DIR ?= build/verif_x4

bench_four_state_x4:
	BENCH_DIR=$(VERIF_X4_DIR)/bench BENCH_SEEDS=$(BENCH_SEEDS) BENCH_DESIGN=designs/gaibandha_cal_x4.json \
	    scripts/bench_four_state.sh

# An element case of the derivative outside the sign-off list
# It runs in the four-state simulator at gaibandha_cal_x4 beside reset_min, from a copy of the
# design description that tb/bench_design.py writes.
.PHONY: element_dead_zone_bad
ELEMENT_DIR := $(VERIF_X4_DIR)/element

# element_dead_zone on a bench built without ELEMENT_REMAINDER, so with the released rounding. It
# must fail, and only on estimate reads that return zero, while reset_min passes on that build.
DEAD_ZONE_BAD_LOG := $(ELEMENT_DIR)/dead_zone_bad/bench/element_dead_zone.log

element_dead_zone_bad:
	rm -rf $(ELEMENT_DIR)/dead_zone_bad
	mkdir -p $(ELEMENT_DIR)/dead_zone_bad
	python3 tb/bench_design.py designs/gaibandha_cal_x4.json +test=element_dead_zone --without ELEMENT_REMAINDER \
	    > $(ELEMENT_DIR)/dead_zone_bad/design.json
	BENCH_DIR=$(ELEMENT_DIR)/dead_zone_bad/bench BENCH_SEEDS=0 BENCH_DESIGN=$(ELEMENT_DIR)/dead_zone_bad/design.json \
	    scripts/bench_four_state.sh > $(ELEMENT_DIR)/dead_zone_bad/runs.log 2>&1 || true
	@cat $(ELEMENT_DIR)/dead_zone_bad/runs.log
	@grep -q -x 'PASS reset_min, four-state' $(ELEMENT_DIR)/dead_zone_bad/runs.log \
	    || { echo "element_dead_zone_bad: reset_min did not pass on the released form"; exit 1; }
	@grep -q '^FAIL element_dead_zone, four-state' $(ELEMENT_DIR)/dead_zone_bad/runs.log \
	    && grep -q -x 'BENCH FAIL' $(DEAD_ZONE_BAD_LOG) \
	    || { echo "element_dead_zone_bad: element_dead_zone did not fail on the released form"; exit 1; }
	@failures=$$(sed -n 's/^SUMMARY run element_dead_zone: .*, \([0-9]*\) failures$$/\1/p' $(DEAD_ZONE_BAD_LOG)); \
	    others=$$(grep '^ERROR run ' $(DEAD_ZONE_BAD_LOG) | grep -v 'further failures' \
	        | grep -c -v -E 'read of 0x[4-7][4-9a-b][0-9a-f] at edge [0-9]+ returned 0x00000000 OKAY, the model gives') || true; \
	    [ -n "$$failures" ] && [ "$$failures" -ge 100 ] && [ "$$others" = 0 ] \
	    || { echo "element_dead_zone_bad: expected 100 or more failed estimate reads and nothing else" \
	        "(failures: '$$failures', other errors: '$$others')"; exit 1; }; \
	    echo "PASS: element_dead_zone fails on the released form with $$failures estimate reads of zero"

# element_dead_zone of the ECO level on the unpatched RTL, so with the released rounding. It must
# fail on every estimate read of the case, 108 at three channels, and on nothing else, while
# reset_min passes on that build. This shows that the ECO level's bench needs the patch. The ECO
# level's CONTROL resets to 0, so the bench defines ADAPT_RESET_CLEAR for the unpatched RTL too.
.PHONY: element_dead_zone_eco_bad
ECO_BAD_DIR := $(VERIF_ECO_DIR)/dead_zone_bad
ECO_BAD_LOG := $(ECO_BAD_DIR)/bench/element_dead_zone.log
ECO_DEAD_ZONE_READS := 108

element_dead_zone_eco_bad:
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	python3 tb/bench_design.py designs/gaibandha_cal_eco.json +test=element_dead_zone --define ADAPT_RESET_CLEAR=1 \
	    > $(ECO_BAD_DIR)/design.json
	files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(" ".join(name.split("/source/", 1)[-1] for name in design["files"] + design["bench"]["files"]))' \
	    $(ECO_BAD_DIR)/design.json) || exit 1; \
	    BENCH_DIR=$(ECO_BAD_DIR)/bench BENCH_SEEDS=0 BENCH_DESIGN=$(ECO_BAD_DIR)/design.json \
	    scripts/bench_four_state.sh $$files > $(ECO_BAD_DIR)/runs.log 2>&1 || true
	@cat $(ECO_BAD_DIR)/runs.log
	@grep -q -x 'rtl/element_correlator.sv' $(ECO_BAD_DIR)/bench/files.f \
	    || { echo "element_dead_zone_eco_bad: the bench was not built from rtl/"; exit 1; }
	@grep -q -x 'PASS reset_min, four-state' $(ECO_BAD_DIR)/runs.log \
	    || { echo "element_dead_zone_eco_bad: reset_min did not pass on the released form"; exit 1; }
	@grep -q '^FAIL element_dead_zone, four-state' $(ECO_BAD_DIR)/runs.log \
	    && grep -q -x 'BENCH FAIL' $(ECO_BAD_LOG) \
	    || { echo "element_dead_zone_eco_bad: element_dead_zone did not fail on the released form"; exit 1; }
	@failures=$$(sed -n 's/^SUMMARY run element_dead_zone: .*, \([0-9]*\) failures$$/\1/p' $(ECO_BAD_LOG)); \
	    zeros=$$(grep '^ERROR run ' $(ECO_BAD_LOG) \
	        | grep -c -E 'read of 0x[4-6][4-9a-b][0-9a-f] at edge [0-9]+ returned 0x00000000 OKAY, the model gives') || true; \
	    others=$$(grep '^ERROR run ' $(ECO_BAD_LOG) | grep -v 'further failures' \
	        | grep -c -v -E 'read of 0x[4-6][4-9a-b][0-9a-f] at edge [0-9]+ returned 0x00000000 OKAY, the model gives') || true; \
	    [ "$$failures" = $(ECO_DEAD_ZONE_READS) ] && [ "$$others" = 0 ] \
	    || { echo "element_dead_zone_eco_bad: expected $(ECO_DEAD_ZONE_READS) failed estimate reads and nothing else" \
	        "(failures: '$$failures', reads of zero shown: '$$zeros', other errors: '$$others')"; exit 1; }; \
	    echo "PASS: element_dead_zone of the ECO level fails on the unpatched RTL with $$failures estimate reads of zero"

# reset_axil_hold of the four-channel top on a bench built without ADAPT_RESET_CLEAR, so with CONTROL
# resetting to 0x700 as in release 1.1. The case must fail only from the reset of the axil_clk domain on,
# on stream words, estimate reads and held estimates, with exactly as many changed estimates as the
# generator counts for that reset value. reset_min must fail only on the reset value of CONTROL.
.PHONY: reset_axil_hold_bad
HOLD_BAD_DIR := $(VERIF_X4_DIR)/reset_axil_hold_bad
HOLD_BAD_LOG := $(HOLD_BAD_DIR)/bench/reset_axil_hold.log
HOLD_BAD_RESET_LOG := $(HOLD_BAD_DIR)/bench/reset_min.log
HOLD_CASE_INFO := tests/cases/x4/reset_axil_hold/info.txt

reset_axil_hold_bad:
	rm -rf $(HOLD_BAD_DIR)
	mkdir -p $(HOLD_BAD_DIR)
	python3 tb/bench_design.py designs/gaibandha_cal_x4.json +test=reset_axil_hold --without ADAPT_RESET_CLEAR \
	    > $(HOLD_BAD_DIR)/design.json
	BENCH_DIR=$(HOLD_BAD_DIR)/bench BENCH_SEEDS=0 BENCH_DESIGN=$(HOLD_BAD_DIR)/design.json \
	    scripts/bench_four_state.sh > $(HOLD_BAD_DIR)/runs.log 2>&1 || true
	@cat $(HOLD_BAD_DIR)/runs.log
	@grep -q '^FAIL reset_axil_hold, four-state' $(HOLD_BAD_DIR)/runs.log && grep -q -x 'BENCH FAIL' $(HOLD_BAD_LOG) \
	    || { echo "reset_axil_hold_bad: reset_axil_hold did not fail with CONTROL reset to 0x700"; exit 1; }
	@reset_edge=$$(awk '$$2 == "axil" && $$3 == "reset" { print $$1 }' $(HOLD_CASE_INFO)); \
	    want=$$(sed -n 's/.* \([0-9]*\) of the [0-9]* reads after the reset differ\.$$/\1/p' $(HOLD_CASE_INFO)); \
	    changed=$$(sed -n 's/^held estimates: \([0-9]*\) of [0-9]* later reads .*/\1/p' $(HOLD_BAD_LOG)); \
	    early=$$(grep '^ERROR run reset_axil_hold, edge ' $(HOLD_BAD_LOG) \
	        | awk -v reset_edge="$$reset_edge" '$$5 + 0 < reset_edge + 0 { count++ } END { print count + 0 }'); \
	    others=$$(grep '^ERROR run ' $(HOLD_BAD_LOG) | grep -v 'further failures' \
	        | grep -c -v -E '(lower|upper|padding) word: got|read of 0x[4-7][0-9a-f]{2} at edge [0-9]+ returned .*, the model gives|: estimate at 0x[4-7][0-9a-f]{2} read ') || true; \
	    [ -n "$$reset_edge" ] && [ -n "$$want" ] && [ "$$changed" = "$$want" ] && [ "$$early" = 0 ] && [ "$$others" = 0 ] \
	    || { echo "reset_axil_hold_bad: expected $$want changed estimates after the reset at edge $$reset_edge and nothing" \
	        "else (changed: '$$changed', failures before the reset: '$$early', other errors: '$$others')"; exit 1; }; \
	    echo "PASS: reset_axil_hold fails with CONTROL reset to 0x700, $$changed estimates changed after the reset at edge $$reset_edge"
	@failures=$$(sed -n 's/^SUMMARY run reset_min: .*, \([0-9]*\) failures$$/\1/p' $(HOLD_BAD_RESET_LOG)); \
	    control=$$(grep '^ERROR run ' $(HOLD_BAD_RESET_LOG) | grep -c 'returned 0x00000700 OKAY, expected 0x00000000 OKAY$$') || true; \
	    grep -q '^FAIL reset_min, four-state' $(HOLD_BAD_DIR)/runs.log && [ -n "$$failures" ] && [ "$$failures" -gt 0 ] \
	        && [ "$$failures" = "$$control" ] \
	    || { echo "reset_axil_hold_bad: reset_min should fail on reads of CONTROL's reset value alone" \
	        "(failures: '$$failures', reads of 0x700: '$$control')"; exit 1; }; \
	    echo "PASS: reset_min fails only on $$control reads of CONTROL's reset value 0x700"

# lms_after_scan against the tap checks of lms_canceller as they were before they allowed for scan shift, from a
# copy without the two terms that keep them off from the first edge with scan_en high until the next reset. The
# checks must fail within the shift, in every channel and nowhere else, while the bench's own checks pass, and
# reset_min must pass on that build.
.PHONY: lms_after_scan_bad
SCAN_BAD_DIR := $(VERIF_DIR)/lms_after_scan_bad
SCAN_BAD_LOG := $(SCAN_BAD_DIR)/bench/lms_after_scan.log
SCAN_BAD_TERM := || scan_en !== 1'b0 || shifted

lms_after_scan_bad:
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)/rtl
	sed "s/ $(SCAN_BAD_TERM)//" rtl/lms_canceller.sv > $(SCAN_BAD_DIR)/rtl/lms_canceller.sv
	@[ "$$(grep -c -F "$(SCAN_BAD_TERM)" rtl/lms_canceller.sv)" = 2 ] \
	    && [ "$$(grep -c -F "$(SCAN_BAD_TERM)" $(SCAN_BAD_DIR)/rtl/lms_canceller.sv)" = 0 ] \
	    && [ "$$(diff rtl/lms_canceller.sv $(SCAN_BAD_DIR)/rtl/lms_canceller.sv | grep -c '^>')" = 2 ] \
	    || { echo "lms_after_scan_bad: the copy does not differ from rtl/lms_canceller.sv in the two checks alone"; exit 1; }
	python3 tb/bench_design.py design.json +test=lms_after_scan > $(SCAN_BAD_DIR)/design.json
	files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(" ".join(design["files"] + design["bench"]["files"]))' $(SCAN_BAD_DIR)/design.json \
	    | sed 's#rtl/lms_canceller.sv#$(SCAN_BAD_DIR)/rtl/lms_canceller.sv#') || exit 1; \
	    BENCH_DIR=$(SCAN_BAD_DIR)/bench BENCH_SEEDS=0 BENCH_DESIGN=$(SCAN_BAD_DIR)/design.json \
	    scripts/bench_four_state.sh $$files > $(SCAN_BAD_DIR)/runs.log 2>&1 || true
	@cat $(SCAN_BAD_DIR)/runs.log
	@grep -q -x '$(SCAN_BAD_DIR)/rtl/lms_canceller.sv' $(SCAN_BAD_DIR)/bench/files.f \
	    || { echo "lms_after_scan_bad: the bench was not built from the copy"; exit 1; }
	@grep -q -x 'PASS reset_min, four-state' $(SCAN_BAD_DIR)/runs.log \
	    || { echo "lms_after_scan_bad: reset_min did not pass with the old checks"; exit 1; }
	@assertions=$$(cat $(SCAN_BAD_DIR)/bench/lms_after_scan.assertions); \
	    errors=$$(cat $(SCAN_BAD_DIR)/bench/lms_after_scan.errors); \
	    taps=$$(grep -c -E 'Scope: .*\.u_lms_canceller\.g_tap_check\[[0-9]+\]\.tap_update_(timing|size)$$' $(SCAN_BAD_LOG)); \
	    channels=$$(grep -o -E 'g_channel\[[0-9]+\]\.u_channel\.u_lms_canceller\.g_tap_check' $(SCAN_BAD_LOG) | sort -u | wc -l); \
	    shift_edge=$$(sed -n 's/^scan shift from edge \([0-9]*\) for \([0-9]*\) edges$$/\1 \2/p' $(SCAN_BAD_LOG)); \
	    first=$$(grep -m 1 -E '^ +Time: [0-9]+ ' $(SCAN_BAD_LOG) | awk '{ print int(($$2 + 3125) / 6250) }'); \
	    set -- $$shift_edge; \
	    grep -q '^FAIL lms_after_scan, four-state' $(SCAN_BAD_DIR)/runs.log && grep -q -x 'BENCH PASS' $(SCAN_BAD_LOG) \
	        && ! grep -q '^ERROR run ' $(SCAN_BAD_LOG) && [ -n "$$assertions" ] && [ "$$assertions" -gt 0 ] \
	        && [ "$$errors" = "$$assertions" ] && [ "$$taps" = "$$assertions" ] && [ "$$channels" = 3 ] \
	        && [ $$# = 2 ] && [ -n "$$first" ] && [ "$$first" -ge "$$1" ] && [ "$$first" -lt $$(($$1 + $$2)) ] \
	    || { echo "lms_after_scan_bad: expected failed tap checks in all 3 channels from within the scan shift and nothing else" \
	        "(assertions: '$$assertions', errors: '$$errors', tap checks: '$$taps', channels: '$$channels'," \
	        "shift: '$$shift_edge', first failure at edge '$$first')"; exit 1; }; \
	    echo "PASS: the old tap checks fail $$assertions times in 3 channels, first at edge $$first, edge $$(($$first - $$1 + 1)) of the scan shift"
