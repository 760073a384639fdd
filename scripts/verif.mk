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

bench_four_state:
	BENCH_DIR=$(VERIF_DIR)/bench BENCH_SEEDS=$(BENCH_SEEDS) scripts/bench_four_state.sh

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
