# Checks of the four-channel derivative across its two levels, included by the Makefile

X4_TOP := gaibandha_cal_x4
X4_PARTITION := cal_channel
X4_COPIES := 4
X4_TOP_BUILD ?= build/$(X4_TOP)
X4_PARTITION_BUILD ?= build/$(X4_PARTITION)
X4_TOP_NETLIST ?= $(X4_TOP_BUILD)/final/$(X4_TOP).v
X4_PARTITION_NETLIST ?= $(X4_PARTITION_BUILD)/final/$(X4_PARTITION).v

.PHONY: flat_timing flat_timing_bad scan_shift_x4 scan_shift_x4_bad tm2_spacing_x4 reset_crossings_x4 \
    reset_crossings_x4_bad

# Flat timing
# Both levels' final netlists and SPEFs, the partition's SPEF read once for each copy. Each mode
# and corner is a session of its own: with several corners loaded the generated-clock and
# latency figures mix, and with both modes in one session the output loads of the second SDC
# were seen to be left out of the delays. Clock figures are taken at the slow corner.
FLAT_DIR ?= build/flat
FLAT_TOP_SLOW_SPEF ?= $(X4_TOP_BUILD)/views/$(X4_TOP)_slow.spef
FLAT_TOP_FAST_SPEF ?= $(X4_TOP_BUILD)/views/$(X4_TOP)_fast.spef
FLAT_PARTITION_SLOW_SPEF ?= $(X4_PARTITION_BUILD)/views/$(X4_PARTITION)_slow.spef
FLAT_PARTITION_FAST_SPEF ?= $(X4_PARTITION_BUILD)/views/$(X4_PARTITION)_fast.spef
FLAT_SLOW_LIBERTY = $(SLOW_LIB) $(SRAM_SLOW_LIB)
FLAT_FAST_LIBERTY = $(FAST_LIB) $(SRAM_FAST_LIB)
FLAT_INPUTS = $(X4_TOP_NETLIST) $(X4_PARTITION_NETLIST) $(FLAT_TOP_SLOW_SPEF) $(FLAT_TOP_FAST_SPEF) \
    $(FLAT_PARTITION_SLOW_SPEF) $(FLAT_PARTITION_FAST_SPEF) $(FLAT_SLOW_LIBERTY) $(FLAT_FAST_LIBERTY)
FLAT_MODES := func shift
FLAT_ALL_SESSIONS := func_slow shift_slow func_fast shift_fast
FLAT_SESSIONS ?= $(FLAT_ALL_SESSIONS)
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_TIME_LIMIT ?= 3600

# Only for the test of the check itself; the script takes the lower of these and the specification's
FLAT_INSERTION_LIMIT ?=
FLAT_SKEW_LIMIT ?=

# Session of one mode at one corner: mode, corner, its name in capitals
define flat_session
.PHONY: flat_session_$(1)_$(2)
flat_session_$(1)_$(2):
	@rm -rf $$(FLAT_DIR)/$(1)_$(2)
	@mkdir -p $$(FLAT_DIR)/$(1)_$(2)
	@echo "flat_timing: $(1) $(2) session, log in $$(FLAT_DIR)/$(1)_$(2)/flat_timing.log"
	@MODE=$(1) CORNER=$(2) SDC=constraints/$$(X4_TOP)_$(1).sdc TOP=$$(X4_TOP) PARTITION=$$(X4_PARTITION) \
	    PARTITION_COPIES=$$(X4_COPIES) SRAM_CELL=$$(SRAM) TOP_NETLIST=$$(X4_TOP_NETLIST) \
	    PARTITION_NETLIST=$$(X4_PARTITION_NETLIST) TOP_SPEF=$$(FLAT_TOP_$(3)_SPEF) \
	    PARTITION_SPEF=$$(FLAT_PARTITION_$(3)_SPEF) LIBERTY="$$(FLAT_$(3)_LIBERTY)" \
	    CLOCK_FIGURES=$(if $(filter slow,$(2)),1,0) FLAT_INSERTION_LIMIT=$$(FLAT_INSERTION_LIMIT) \
	    FLAT_SKEW_LIMIT=$$(FLAT_SKEW_LIMIT) REPORTS=$$(FLAT_DIR)/$(1)_$(2)/reports \
	    SUMMARY=$$(FLAT_DIR)/$(1)_$(2)/summary.txt \
	    timeout $$(FLAT_TIME_LIMIT) sta -no_splash -no_init -threads $$(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $$(FLAT_DIR)/$(1)_$(2)/flat_timing.log 2>&1; echo $$$$? > $$(FLAT_DIR)/$(1)_$(2)/status
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(mode),slow,SLOW)))
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(mode),fast,FAST)))

# Every input is looked for first, so that a missing one is named before any session starts.
# A session passes only with exit status 0; the summary lists every session's figures.
flat_timing:
	@missing=0; for file in $(FLAT_INPUTS); do \
	    [ -s $$file ] || { echo "flat_timing: missing $$file"; missing=1; }; done; \
	    [ $$missing -eq 0 ] || { echo "FAIL: flat timing, inputs missing"; exit 1; }
	@rm -f $(FLAT_DIR)/summary.txt
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat_session_,$(FLAT_SESSIONS))
	@status=0; summary=$(FLAT_DIR)/summary.txt; \
	    for file in $(X4_TOP_NETLIST) $(X4_PARTITION_NETLIST) $(FLAT_TOP_SLOW_SPEF) $(FLAT_TOP_FAST_SPEF) \
	        $(FLAT_PARTITION_SLOW_SPEF) $(FLAT_PARTITION_FAST_SPEF); do echo "input $$file" >> $$summary; done; \
	    for session in $(FLAT_ALL_SESSIONS); do \
	        dir=$(FLAT_DIR)/$$session; \
	        case " $(FLAT_SESSIONS) " in *" $$session "*) ;; \
	            *) echo "flat_timing: session $$session was not run"; status=1; continue ;; esac; \
	        code=$$(cat $$dir/status 2>/dev/null || echo none); \
	        grep -E '^(flat_timing:|MISS:|FAIL:|PASS:|Error)' $$dir/flat_timing.log || true; \
	        if [ "$$code" != 0 ]; then \
	            echo "flat_timing: $$session exited with $$code, see $$dir/flat_timing.log"; status=1; fi; \
	        if [ -s $$dir/summary.txt ]; then cat $$dir/summary.txt >> $$summary; else status=1; fi; \
	    done; \
	    if [ $$status -eq 0 ]; then echo "flat_timing PASS" >> $$summary; else echo "flat_timing FAIL" >> $$summary; fi; \
	    echo "Summary $$summary:"; grep -v '^input ' $$summary; \
	    if [ $$status -ne 0 ]; then echo "FAIL: flat timing of $(X4_TOP)"; exit 1; fi; \
	    echo "PASS: flat timing of $(X4_TOP) in both modes at both corners"

# The check must fail when the partition's slow SPEF is missing, before any session starts.
# Then, on a copy of that SPEF without one of its nets and with insertion and skew limits
# tightened to 1.0 and 0.05 ns, one session must fail on the unannotated net and on both limits.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_BAD_NET := 1000

flat_timing_bad:
	@rm -rf $(FLAT_BAD_DIR)
	@mkdir -p $(FLAT_BAD_DIR)
	@$(MAKE) --no-print-directory flat_timing FLAT_DIR=$(FLAT_BAD_DIR)/missing \
	    FLAT_PARTITION_SLOW_SPEF=$(FLAT_BAD_DIR)/missing/$(X4_PARTITION)_slow.spef \
	    > $(FLAT_BAD_DIR)/missing.log 2>&1; code=$$?; cat $(FLAT_BAD_DIR)/missing.log; \
	    [ $$code -ne 0 ] && grep -q -x "flat_timing: missing $(FLAT_BAD_DIR)/missing/$(X4_PARTITION)_slow.spef" \
	    $(FLAT_BAD_DIR)/missing.log \
	    || { echo "flat_timing_bad: the check did not fail on the missing partition SPEF"; exit 1; }
	@test -s $(FLAT_PARTITION_SLOW_SPEF) || { echo "flat_timing_bad: missing $(FLAT_PARTITION_SLOW_SPEF)"; exit 1; }
	@awk -v drop=$(FLAT_BAD_NET) '!net && /^\*[0-9]+ / { name[$$1] = $$2 } \
	    /^\*D_NET / { net++; if (net == drop) print ($$2 in name) ? name[$$2] : $$2 > "/dev/stderr" } \
	    net != drop { print } /^\*END/ && net == drop { net++ }' $(FLAT_PARTITION_SLOW_SPEF) \
	    > $(FLAT_BAD_DIR)/$(X4_PARTITION)_slow.spef 2> $(FLAT_BAD_DIR)/dropped_net.txt
	@echo "flat_timing_bad: net $$(cat $(FLAT_BAD_DIR)/dropped_net.txt) taken out of the partition's slow SPEF"
	@$(MAKE) --no-print-directory flat_timing FLAT_DIR=$(FLAT_BAD_DIR)/annotation FLAT_SESSIONS=func_slow \
	    FLAT_PARTITION_SLOW_SPEF=$(FLAT_BAD_DIR)/$(X4_PARTITION)_slow.spef FLAT_INSERTION_LIMIT=1.0 \
	    FLAT_SKEW_LIMIT=0.05 > $(FLAT_BAD_DIR)/annotation.log 2>&1; code=$$?; cat $(FLAT_BAD_DIR)/annotation.log; \
	    log=$(FLAT_BAD_DIR)/annotation/func_slow/flat_timing.log; \
	    [ $$code -ne 0 ] && grep -q -E '^MISS: func slow: [0-9]+ drivers without parasitics and [0-9]+ partly annotated' $$log \
	    && ! grep -q -E '^MISS: func slow: 0 drivers without parasitics and 0 partly' $$log \
	    && grep -q -E '^MISS: func slow: core_clk insertion [0-9.]+ ns is over 1.00 ns' $$log \
	    && grep -q -E '^MISS: func slow: core_clk skew [0-9.]+ ns is over 0.05 ns' $$log \
	    || { echo "flat_timing_bad: the session did not fail on the unannotated net and the tightened limits"; exit 1; }
	@echo "PASS: flat timing fails on a missing partition SPEF, on an unannotated net and on insertion and skew limits"

# Scan shift
# Every chain of the derivative: the top's netlist with the partition's, the partition's chains
# repeated for each copy and the top's own chains after them. The released level's testbench
# shifts the top through a shell that gives it the released top's name.
X4_SCAN_DIR ?= build/verif_x4_scan
X4_SCAN_TOP_NETLIST ?= $(X4_TOP_NETLIST)
X4_SCAN_PARTITION_NETLIST ?= $(X4_PARTITION_NETLIST)
X4_SCAN_TOP_SUMMARY ?= $(X4_TOP_BUILD)/place/place.txt
X4_SCAN_PARTITION_SUMMARY ?= $(X4_PARTITION_BUILD)/place/place.txt
X4_SCAN_SHELL := tests/scan/gaibandha_cal_x4_shell.sv

define x4_scan_shift
	SCAN_DIR=$(1) SCAN_PARTITION_NETLIST=$(X4_SCAN_PARTITION_NETLIST) SCAN_EXTRA_SOURCES=$(X4_SCAN_SHELL) \
	    scripts/scan_shift.sh $(X4_SCAN_TOP_NETLIST) $(2)
endef

$(X4_SCAN_DIR)/chains.txt: FORCE
	@mkdir -p $(@D)
	tests/scan/x4_chains.sh $(X4_SCAN_PARTITION_SUMMARY) $(X4_SCAN_TOP_SUMMARY) $(X4_COPIES) > $@

scan_shift_x4: $(X4_SCAN_DIR)/chains.txt
	$(call x4_scan_shift,$(X4_SCAN_DIR)/scan,$<)

# Chain 5 one flop longer and chain 16 one shorter than stitched, the total unchanged: both
# chains must fail in the simulation, and every other chain must pass.
scan_shift_x4_bad: $(X4_SCAN_DIR)/chains.txt
	awk '$$1 == "scan_chain" && $$2 == 5 { $$4++ } $$1 == "scan_chain" && $$2 == 16 { $$4-- } { print }' $< \
	    > $(X4_SCAN_DIR)/bad_chains.txt
	@$(call x4_scan_shift,$(X4_SCAN_DIR)/bad,$(X4_SCAN_DIR)/bad_chains.txt) > $(X4_SCAN_DIR)/bad.log 2>&1; \
	    code=$$?; cat $(X4_SCAN_DIR)/bad.log; log=$(X4_SCAN_DIR)/bad/sim.log; \
	    [ $$code -eq 1 ] && grep -q '^scan_shift: chain 5 of [0-9]* flops: FAIL' $$log \
	    && grep -q '^scan_shift: chain 16 of [0-9]* flops: FAIL' $$log \
	    && [ $$(grep -c '^scan_shift: chain [0-9]* of [0-9]* flops: pass$$' $$log) -eq 16 ] \
	    || { echo "scan_shift_x4_bad: the simulation did not fail on chains 5 and 16 alone"; exit 1; }
	@echo "PASS: scan shift fails on chain 5 one flop longer and chain 16 one shorter than stitched"

# TopMetal2 spacing of wide lines on both levels' final GDS
# The partition's supply pins are on TopMetal1 and it draws no TopMetal2, on which the check
# stops with its own message. That case is named as such and passes, since TM2.bR then has no
# line to measure; every other stop fails. The top's GDS holds the partition's layout, so its
# check covers every TopMetal2 line of the die.
X4_TOP_GDS ?= $(X4_TOP_BUILD)/final/$(X4_TOP).gds
X4_PARTITION_GDS ?= $(X4_PARTITION_BUILD)/final/$(X4_PARTITION).gds

tm2_spacing_x4:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py --top $(X4_TOP) $(X4_TOP_GDS)
	@mkdir -p $(FLAT_DIR)/checks
	@$(PYTHON_EXE) scripts/check_tm2_spacing.py --top $(X4_PARTITION) $(X4_PARTITION_GDS) \
	    > $(FLAT_DIR)/checks/tm2_partition.log 2>&1; code=$$?; cat $(FLAT_DIR)/checks/tm2_partition.log; \
	    if [ $$code -eq 2 ] && grep -q -x -E "check_tm2_spacing: $(X4_PARTITION_GDS) has no (layer 134/0|TopMetal2 shapes under $(X4_PARTITION))" \
	        $(FLAT_DIR)/checks/tm2_partition.log; then \
	        echo "PASS: $(X4_PARTITION_GDS) draws no TopMetal2, so TM2.bR has nothing to measure there"; \
	    else exit $$code; fi

# Reset crossings on the synthesized netlists, the partition's linked into the top's
X4_CROSSING_TOP_NETLIST ?= $(X4_TOP_BUILD)/synth/$(X4_TOP).v
X4_CROSSING_PARTITION_NETLIST ?= $(X4_PARTITION_BUILD)/synth/$(X4_PARTITION).v
X4_CROSSING_DIR := $(FLAT_DIR)/checks

reset_crossings_x4:
	@mkdir -p $(X4_CROSSING_DIR)
	cat $(X4_CROSSING_TOP_NETLIST) $(X4_CROSSING_PARTITION_NETLIST) > $(X4_CROSSING_DIR)/crossing.v
	@$(MAKE) --no-print-directory reset_crossings DESIGN=$(X4_TOP) CHECKS_DIR=$(X4_CROSSING_DIR) \
	    CROSSING_NETLIST=$(X4_CROSSING_DIR)/crossing.v

# A copy of the partition's netlist whose read_register[0] is cleared by rst_n must fail, once
# for each copy of the partition.
reset_crossings_x4_bad:
	@mkdir -p $(X4_CROSSING_DIR)/bad
	awk '/ \\read_register\[0\]\$$_/ { register = 1 } register && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(rst_n)"); \
	    register = 0; changed++ } { print } END { exit changed != 1 }' $(X4_CROSSING_PARTITION_NETLIST) \
	    > $(X4_CROSSING_DIR)/bad/$(X4_PARTITION).v
	cat $(X4_CROSSING_TOP_NETLIST) $(X4_CROSSING_DIR)/bad/$(X4_PARTITION).v > $(X4_CROSSING_DIR)/bad/crossing.v
	@$(MAKE) --no-print-directory reset_crossings DESIGN=$(X4_TOP) CHECKS_DIR=$(X4_CROSSING_DIR)/bad \
	    CROSSING_NETLIST=$(X4_CROSSING_DIR)/bad/crossing.v > $(X4_CROSSING_DIR)/bad/run.log 2>&1; code=$$?; \
	    grep -E '^(  FAIL|FAIL|PASS|check_reset)' $(X4_CROSSING_DIR)/bad/run.log; \
	    [ $$code -ne 0 ] && [ $$(grep -c '^  FAIL .*/read_register\[0\]\$$_.* RESET_B from ' $(X4_CROSSING_DIR)/bad/run.log) -eq $(X4_COPIES) ] \
	    && grep -q '^FAIL: $(X4_COPIES) of [0-9]* crossing registers' $(X4_CROSSING_DIR)/bad/run.log \
	    || { echo "reset_crossings_x4_bad: the check did not fail on read_register[0] of each copy"; exit 1; }
	@echo "PASS: the reset crossing check fails on read_register[0] cleared by rst_n in each copy of $(X4_PARTITION)"
