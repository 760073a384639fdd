# Proofs that a survivor of the mutants check changes no port from reset on, included by the
# Makefile

MUTANT_DIR ?= build/verif/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 900

# Units
# Each unit in tests/mutants puts the reset synchronizer in front of the changed module and
# the module that reads the changed register behind it. A unit may name another top (_TOP),
# defines of its own (_DEFINES), modules taken as black boxes (_BOXES) and, where it has no
# scan_en, the inputs that its job holds (_CONSTANTS).
MUTANT_UNIT_FILES := rtl/reset_sync.sv rtl/clock_gate.sv rtl/gated_register.sv
combiner_behind_sync_FILES := $(MUTANT_UNIT_FILES) rtl/interleave_combiner.sv rtl/cic_decimator.sv \
    tests/mutants/combiner_behind_sync.sv
pn_behind_sync_FILES := $(MUTANT_UNIT_FILES) rtl/pn_generator.sv rtl/lms_canceller.sv \
    tests/mutants/pn_behind_sync.sv

# The readout's unit holds the SRAMs as the kit's functional model, with their contents free at
# power-up, because the mutant acts on a word that the SRAM returns.
READOUT_FILES := rtl/sram_256x32.sv rtl/chirp_buffer.sv rtl/chirp_control.sv rtl/stream_readout.sv \
    tests/mutants/readout_behind_sync.sv
readout_behind_sync_FILES := $(MUTANT_UNIT_FILES) $(SRAM_DIR)/verilog/$(SRAM).v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(READOUT_FILES)
MUTANT_DEFINES := -D FUNCTIONAL
MUTANT_MEMORY_BITS := 8192

# The same units with the SRAM macro replaced by tests/mutants/sram_free_words.sv, whose array
# is a black box. readout_clear_words returns any word with bit 31 at 0 at a read. buffer_writes
# and readout_reads add a check output to the chirp buffer and to the readout's unit, and their
# _golden forms tie that output to 0 (CLAIM defined).
FREE_WORDS_FILES := $(MUTANT_UNIT_FILES) tests/mutants/sram_free_words.sv $(READOUT_FILES)
readout_clear_words_TOP := readout_behind_sync
readout_clear_words_FILES := $(FREE_WORDS_FILES)
readout_clear_words_DEFINES := -D READ_BIT_31_CLEAR
readout_clear_words_BOXES := sram_words
buffer_writes_FILES := $(MUTANT_UNIT_FILES) tests/mutants/sram_free_words.sv rtl/sram_256x32.sv \
    rtl/chirp_buffer.sv tests/mutants/buffer_writes.sv
buffer_writes_BOXES := sram_words
buffer_writes_golden_TOP := buffer_writes
buffer_writes_golden_FILES := $(buffer_writes_FILES)
buffer_writes_golden_DEFINES := -D CLAIM
buffer_writes_golden_BOXES := sram_words
readout_reads_FILES := $(FREE_WORDS_FILES) tests/mutants/readout_reads.sv
readout_reads_BOXES := sram_words
readout_reads_golden_TOP := readout_reads
readout_reads_golden_FILES := $(readout_reads_FILES)
readout_reads_golden_DEFINES := -D CLAIM
readout_reads_golden_BOXES := sram_words

MUTANT_CONSTANTS := {scan_mode: 0, scan_en: 0}
unit_top = $(or $($(1)_TOP),$(1))
unit_flags = $(MUTANT_DEFINES) $($(1)_DEFINES) $(addprefix --blackbox ,$($(1)_BOXES))

define mutant_reference
$(MUTANT_DIR)/$(1)/reference.v: $($(1)_FILES) $(SLOW_LIB) tools/mutant_proofs.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(GATESYN) ref --top $(call unit_top,$(1)) --lib $(SLOW_LIB) $(call unit_flags,$(1)) --names flat \
	    --findings $$(@D)/findings.txt \
	    -o $$@.new $($(1)_FILES) > $$(@D)/reference.log 2>&1 || { cat $$(@D)/reference.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $$(@D)/findings.txt || true
	mv $$@.new.boxes $$@.boxes
	mv $$@.new $$@
endef

MUTANT_REFERENCES := combiner_behind_sync pn_behind_sync readout_behind_sync readout_clear_words \
    buffer_writes_golden readout_reads_golden
$(foreach unit,$(MUTANT_REFERENCES),$(eval $(call mutant_reference,$(unit))))

# Proofs
# The changed copy is synthesized with every register kept and no power-up value chosen, so
# that no bit is folded on a value that a register without reset might hold from power-up. Its
# array bits are named as in the reference (--names flat), so that the readout's tags, captures
# and output entries pair by name.
# Arguments: proof, reference unit, changed RTL module, expected verdict, and where they differ
# from the reference unit and the proof, the unit of the synthesized copy and the patch. The
# change is tests/mutants/PATCH.patch on rtl/MODULE.sv, which patch writes to standard output
# because it refuses a path through build/, a symbolic link. A proof with no module changes
# nothing. Exit 0 of eqcheck means equivalent and exit 1 different. Any other exit, 2 (no
# answer) among them, fails either kind.
define mutant_proof
.PHONY: mutant_proof_$(1)
mutant_proof_$(1): $(MUTANT_DIR)/$(2)/reference.v $(if $(3),tests/mutants/$(or $(strip $(6)),$(1)).patch) \
    $($(or $(5),$(2))_FILES) tools/eqcheck_reset.yaml
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/rtl
	$(if $(3),patch --quiet -o - rtl/$(3).sv tests/mutants/$(or $(strip $(6)),$(1)).patch \
	    > $(MUTANT_DIR)/$(1)/rtl/$(3).sv)
	$(GATESYN) --top $(call unit_top,$(or $(5),$(2))) --lib $(SLOW_LIB) $(call unit_flags,$(or $(5),$(2))) \
	    --names flat --mem-max-bits $(MUTANT_MEMORY_BITS) --same-polarity --registers keep --keep-power-up \
	    --threads $(MUTANT_THREADS) -o $(MUTANT_DIR)/$(1)/in/mutant.v \
	    $(if $(3),$(patsubst rtl/$(3).sv,$(MUTANT_DIR)/$(1)/rtl/$(3).sv,$($(or $(5),$(2))_FILES)),$($(or $(5),$(2))_FILES)) \
	    > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
	cp $(MUTANT_DIR)/$(2)/reference.v $(MUTANT_DIR)/$(2)/reference.v.boxes $(MUTANT_DIR)/$(1)/in/
	sed -e 's|@TOP@|$(call unit_top,$(2))|' -e "s|@LIBERTY@|'$(realpath $(SLOW_LIB))'|" \
	    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' \
	    -e 's|@CONSTANTS@|$(or $($(2)_CONSTANTS),$(MUTANT_CONSTANTS))|' tools/eqcheck_reset.yaml \
	    > $(MUTANT_DIR)/$(1)/job.yaml
	@work=$$$$(realpath $(MUTANT_DIR)/$(1)) || exit 1; status=0; \
	    (cd $$$$work && timeout $$$$(($(MUTANT_BUDGET_S) + 600)) $(EQCHECK) --config job.yaml > run.log 2>&1) \
	    || status=$$$$?; \
	    grep -h 'Verdict:' $(MUTANT_DIR)/$(1)/run.log || tail -20 $(MUTANT_DIR)/$(1)/run.log; \
	    case $(4):$$$$status in \
	        equivalent:0) echo "PASS: $(1): no port of $(call unit_top,$(2)) differs from reset on" ;; \
	        different:1) echo "PASS: $(1): the difference is found, as it must be" ;; \
	        *) echo "FAIL: $(1): eqcheck exit $$$$status where $(4) was expected, see $(MUTANT_DIR)/$(1)"; \
	           exit 1 ;; \
	    esac
endef

$(eval $(call mutant_proof,combiner_gain_unreset,combiner_behind_sync,interleave_combiner,equivalent))
$(eval $(call mutant_proof,combiner_output_unreset,combiner_behind_sync,interleave_combiner,equivalent))
$(eval $(call mutant_proof,window_active_unreset,pn_behind_sync,pn_generator,equivalent))

# Mutant 13
# The SRAM contents are held out of the proof in three parts. Every write leaves bit 31 of the
# array at 0 (buffer_bit_31_clear), every read finds a word written since the reset
# (readout_reads_written), and with every word read holding 0 there, no port differs
# (capture_bit_stuck_pair). eqcheck proves the first. It gave no answer on the other two
# (readout_reads_claim, capture_bit_stuck_clear_words), which need invariants within one copy,
# such as a read address below the count of words written, so the property checker below runs
# them. The eqcheck jobs of these two parts and the first form of the proof, with the kit's
# model, stay as failing targets out of mutant_proofs.
$(eval $(call mutant_proof,buffer_bit_31_clear,buffer_writes_golden,,equivalent,buffer_writes))
$(eval $(call mutant_proof,readout_reads_claim,readout_reads_golden,,equivalent,readout_reads))
$(eval $(call mutant_proof,capture_bit_stuck_clear_words,readout_clear_words,chirp_buffer,equivalent,,\
    capture_bit_stuck))
$(eval $(call mutant_proof,capture_bit_stuck,readout_behind_sync,chirp_buffer,equivalent))

# Mutant 21
# The whole correlator from reset gave no answer within the budget, so the proof takes the
# divided-error stage alone, cut out of the RTL between `ifdef ELEMENT_REMAINDER and `else and
# put into tests/mutants/remainder_behind_sync.sv in place of its U2 STAGE line. The rest of
# the correlator reads only u2_error of that stage, and the stage reads only u1_error, shift,
# clk and rst_n, with u1_error a free input of the unit, so a stage equal at its ports leaves
# every port of the correlator as it was. Each cut has to find the section and the line once.
# Arguments: cut, patch of the change, and the correlator's source where it is not rtl/.
define remainder_cut
$(MUTANT_DIR)/cuts/$(1)/remainder_behind_sync.sv: $(or $(3),rtl/element_correlator.sv) \
    $(if $(2),tests/mutants/$(2).patch) tests/mutants/remainder_behind_sync.sv tools/mutant_proofs.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(if $(2),patch --quiet -o - $(or $(3),rtl/element_correlator.sv) tests/mutants/$(2).patch,\
	    cat $(or $(3),rtl/element_correlator.sv)) > $$(@D)/element_correlator.sv
	test "$$$$(grep -c -x -e '`ifdef ELEMENT_REMAINDER' -e '`else' $$(@D)/element_correlator.sv)" = 2
	sed -n '/^`ifdef ELEMENT_REMAINDER$$$$/,/^`else$$$$/p' $$(@D)/element_correlator.sv | sed '1d;$$$$d' \
	    > $$(@D)/stage.sv
	grep -q 'u2_remainder\[modulator\] <=' $$(@D)/stage.sv
	test "$$$$(grep -c -x '    // U2 STAGE' tests/mutants/remainder_behind_sync.sv)" = 1
	sed -e '/^    \/\/ U2 STAGE$$$$/{r $$(@D)/stage.sv' -e 'd}' tests/mutants/remainder_behind_sync.sv > $$@.new
	mv $$@.new $$@
endef

$(eval $(call remainder_cut,design,))
$(eval $(call remainder_cut,remainder_unreset,remainder_unreset))
$(eval $(call remainder_cut,remainder_reset_one,remainder_reset_one))
$(eval $(call remainder_cut,remainder_shift_eight,remainder_shift_eight))
$(eval $(call remainder_cut,remainder_unreset_shift_eight,remainder_unreset_shift_eight))

remainder_behind_sync_CONSTANTS := {scan_mode: 0}
remainder_behind_sync_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/design/remainder_behind_sync.sv
remainder_unreset_cut_TOP := remainder_behind_sync
remainder_unreset_cut_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/remainder_unreset/remainder_behind_sync.sv
remainder_reset_one_cut_TOP := remainder_behind_sync
remainder_reset_one_cut_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/remainder_reset_one/remainder_behind_sync.sv
remainder_shift_eight_TOP := remainder_behind_sync
remainder_shift_eight_CONSTANTS := {scan_mode: 0}
remainder_shift_eight_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/remainder_shift_eight/remainder_behind_sync.sv
remainder_unreset_shift_eight_cut_TOP := remainder_behind_sync
remainder_unreset_shift_eight_cut_FILES := rtl/reset_sync.sv \
    $(MUTANT_DIR)/cuts/remainder_unreset_shift_eight/remainder_behind_sync.sv
$(eval $(call mutant_reference,remainder_behind_sync))
$(eval $(call mutant_reference,remainder_shift_eight))
$(eval $(call mutant_proof,remainder_unreset,remainder_behind_sync,,equivalent,remainder_unreset_cut))

# Mutant 21 on the ECO level's patched copy of the correlator, which the three-channel release 1.2
# ships. Its patch sets the define above the module, so the cut is expected to equal the one from
# rtl/; the proof and its bad run are repeated on it rather than taken as read.
ECO_CORRELATOR := build/gaibandha_cal_eco/source/rtl/element_correlator.sv
ifeq ($(ECO_LEVEL),)
$(ECO_CORRELATOR): rtl/element_correlator.sv eco/element_remainder/element_remainder.patch
	$(MAKE) --no-print-directory eco_source DESIGN=gaibandha_cal_eco
endif

$(eval $(call remainder_cut,eco_design,,$(ECO_CORRELATOR)))
$(eval $(call remainder_cut,eco_remainder_unreset,remainder_unreset,$(ECO_CORRELATOR)))
$(eval $(call remainder_cut,eco_remainder_reset_one,remainder_reset_one,$(ECO_CORRELATOR)))

remainder_behind_sync_eco_TOP := remainder_behind_sync
remainder_behind_sync_eco_CONSTANTS := {scan_mode: 0}
remainder_behind_sync_eco_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/eco_design/remainder_behind_sync.sv
remainder_unreset_eco_cut_TOP := remainder_behind_sync
remainder_unreset_eco_cut_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/eco_remainder_unreset/remainder_behind_sync.sv
remainder_reset_one_eco_cut_TOP := remainder_behind_sync
remainder_reset_one_eco_cut_FILES := rtl/reset_sync.sv $(MUTANT_DIR)/cuts/eco_remainder_reset_one/remainder_behind_sync.sv
$(eval $(call mutant_reference,remainder_behind_sync_eco))
$(eval $(call mutant_proof,remainder_unreset_eco,remainder_behind_sync_eco,,equivalent,remainder_unreset_eco_cut))

# The _bad proofs take a register's reset away where a port does show it after reset, or make
# the chirp buffer write seq[7] into bit 31. For mutant 21, u2_remainder clears to 1, and the
# mutant is taken against the design with u1_shift clearing to 8, whose mask then keeps the
# remainder's low bits from power-up through the reset.
$(eval $(call mutant_proof,combiner_sample_unreset,combiner_behind_sync,interleave_combiner,different))
$(eval $(call mutant_proof,window_history_unreset,pn_behind_sync,pn_generator,different))
$(eval $(call mutant_proof,buffer_bit_31_set,buffer_writes_golden,chirp_buffer,different,buffer_writes))
$(eval $(call mutant_proof,remainder_reset_one,remainder_behind_sync,,different,remainder_reset_one_cut))
$(eval $(call mutant_proof,remainder_unreset_shift_eight,remainder_shift_eight,,different,remainder_unreset_shift_eight_cut))
$(eval $(call mutant_proof,remainder_reset_one_eco,remainder_behind_sync_eco,,different,remainder_reset_one_eco_cut))

# Property checks
# SymbiYosys with Yosys's SystemVerilog reader, on every clock edge of the RTL (multiclock, so
# that the clock gates and asynchronous clears act as written). tests/mutants/clock_steps.v
# toggles clk at every step. A proof runs k-induction with the invariants of its top
# (INVARIANTS defined); a _bad run searches for a trace without them, so that the check itself
# has to fail. Arguments: check, top, sources, defines, mode, depth, engine, expected result
# (PASS or FAIL), commands that write further sources into the job's src folder, and their
# names. sby exits with 0 on PASS and 2 on FAIL, and the last DONE line names the result.
PROPERTY_BUDGET_S ?= 600
PROPERTY_FILES := rtl/reset_sync.sv rtl/clock_gate.sv rtl/gated_register.sv tests/xcheck/sg13g2_slgcp_1.v \
    tests/mutants/sram_free_words.sv rtl/sram_256x32.sv rtl/chirp_buffer.sv rtl/chirp_control.sv \
    rtl/stream_readout.sv tests/mutants/readout_behind_sync.sv
READS_FILES := $(PROPERTY_FILES) tests/mutants/readout_reads.sv tests/mutants/readout_reads_formal.sv

define property_check
.PHONY: mutant_proof_$(1)
mutant_proof_$(1): $(3) tests/mutants/clock_steps.v tools/property_check.sby
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/src
	$(9)
	printf '%s\n' $(abspath $(filter-out %.patch $(addprefix %/,$(10)),$(3)) tests/mutants/clock_steps.v) \
	    $(addprefix $(abspath $(MUTANT_DIR)/$(1)/src)/,$(10)) > $(MUTANT_DIR)/$(1)/files.txt
	sed -e 's|@MODE@|$(strip $(5))|' -e 's|@DEPTH@|$(strip $(6))|' -e 's|@ENGINE@|$(strip $(7))|' \
	    -e 's|@DEFINES@|$(strip $(4))|' -e 's|@TOP@|$(2)|' \
	    -e 's|@SOURCES@|$(sort $(notdir $(filter-out %.patch,$(3))) $(10))|' \
	    -e '/@FILES@/{r $(MUTANT_DIR)/$(1)/files.txt' -e 'd}' tools/property_check.sby > $(MUTANT_DIR)/$(1)/job.sby
	@status=0; \
	    (cd $(MUTANT_DIR)/$(1) && timeout $(PROPERTY_BUDGET_S) sby -f job.sby > run.log 2>&1) || status=$$$$?; \
	    done_line=$$$$(grep 'DONE (' $(MUTANT_DIR)/$(1)/run.log | tail -1); \
	    grep -h -E 'failed assertion|successful proof|Status' $(MUTANT_DIR)/$(1)/run.log | tail -3; \
	    echo "$$$${done_line:-no DONE line, sby exit $$$$status}"; \
	    case $(8):$$$$status in \
	        PASS:0) echo "PASS: $(1): the property holds from reset on" ;; \
	        FAIL:2) echo "PASS: $(1): the property fails, as it must" ;; \
	        *) echo "FAIL: $(1): sby exit $$$$status where $(8) was expected, see $(MUTANT_DIR)/$(1)"; exit 1 ;; \
	    esac; \
	    case "$$$$done_line" in *"DONE ($(8),"*) ;; *) echo "FAIL: $(1): no DONE ($(8) line"; exit 1 ;; esac
endef

PROOF_DEFINES := -D INVARIANTS
$(eval $(call property_check,readout_reads_written,readout_reads_formal,$(READS_FILES),$(PROOF_DEFINES),\
    prove,4,smtbmc yices,PASS))

# The faulty controller replaces rtl/chirp_control.sv in its job
define faulty_controller
	patch --quiet -o - rtl/chirp_control.sv tests/mutants/readout_reads_unwritten.patch \
	    > $(MUTANT_DIR)/readout_reads_unwritten/src/chirp_control.sv
endef

$(eval $(call property_check,readout_reads_unwritten,readout_reads_formal,\
    $(READS_FILES) tests/mutants/readout_reads_unwritten.patch,,bmc,40,abc bmc3,FAIL,$(faulty_controller),\
    chirp_control.sv))

# The pair holds the design and the mutant side by side. The mutant's copy of the unit and of
# the chirp buffer are renamed, and each rename has to match once.
define mutant_pair
	patch --quiet -o - rtl/chirp_buffer.sv tests/mutants/capture_bit_stuck.patch \
	    | sed 's/^module chirp_buffer (/module chirp_buffer_mutant (/' > $(MUTANT_DIR)/$(1)/src/chirp_buffer_mutant.sv
	sed -e 's/^module readout_behind_sync (/module readout_behind_sync_mutant (/' \
	    -e 's/^    chirp_buffer u_chirp_buffer (/    chirp_buffer_mutant u_chirp_buffer (/' \
	    tests/mutants/readout_behind_sync.sv > $(MUTANT_DIR)/$(1)/src/readout_behind_sync_mutant.sv
	test "$$$$(grep -c '^module chirp_buffer_mutant (' $(MUTANT_DIR)/$(1)/src/chirp_buffer_mutant.sv)" = 1
	test "$$$$(grep -c -e '^module readout_behind_sync_mutant (' -e '^    chirp_buffer_mutant u_chirp_buffer (' \
	    $(MUTANT_DIR)/$(1)/src/readout_behind_sync_mutant.sv)" = 2
endef

PAIR_FILES := $(PROPERTY_FILES) tests/mutants/readout_pair_formal.sv tests/mutants/capture_bit_stuck.patch
PAIR_SOURCES := chirp_buffer_mutant.sv readout_behind_sync_mutant.sv
$(eval $(call property_check,capture_bit_stuck_pair,readout_pair_formal,$(PAIR_FILES),\
    -D READ_BIT_31_CLEAR $(PROOF_DEFINES),prove,6,smtbmc yices,PASS,$(call mutant_pair,capture_bit_stuck_pair),\
    $(PAIR_SOURCES)))
$(eval $(call property_check,capture_bit_stuck_free_words,readout_pair_formal,$(PAIR_FILES),,bmc,40,abc bmc3,FAIL,\
    $(call mutant_pair,capture_bit_stuck_free_words),$(PAIR_SOURCES)))

.PHONY: mutant_proofs mutant_proofs_bad
mutant_proofs: mutant_proof_combiner_gain_unreset mutant_proof_combiner_output_unreset \
    mutant_proof_window_active_unreset mutant_proof_buffer_bit_31_clear mutant_proof_readout_reads_written \
    mutant_proof_capture_bit_stuck_pair mutant_proof_remainder_unreset mutant_proof_remainder_unreset_eco
mutant_proofs_bad: mutant_proof_combiner_sample_unreset mutant_proof_window_history_unreset \
    mutant_proof_buffer_bit_31_set mutant_proof_readout_reads_unwritten \
    mutant_proof_capture_bit_stuck_free_words mutant_proof_remainder_reset_one \
    mutant_proof_remainder_unreset_shift_eight mutant_proof_remainder_reset_one_eco
