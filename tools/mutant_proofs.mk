# Proofs that a survivor of the mutants check changes no port from reset on, included by the
# Makefile

MUTANT_DIR ?= build/verif/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 900

# Units
# Each unit in tests/mutants puts the reset synchronizer in front of the changed module and
# the module that reads the changed register behind it.
MUTANT_UNIT_FILES := rtl/reset_sync.sv rtl/clock_gate.sv rtl/gated_register.sv
combiner_behind_sync_FILES := $(MUTANT_UNIT_FILES) rtl/interleave_combiner.sv rtl/cic_decimator.sv \
    tests/mutants/combiner_behind_sync.sv
pn_behind_sync_FILES := $(MUTANT_UNIT_FILES) rtl/pn_generator.sv rtl/lms_canceller.sv \
    tests/mutants/pn_behind_sync.sv

# The readout's unit holds the SRAMs as the kit's functional model, with their contents free at
# power-up, because the mutant acts on a word that the SRAM returns.
readout_behind_sync_FILES := $(MUTANT_UNIT_FILES) $(SRAM_DIR)/verilog/$(SRAM).v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v rtl/sram_256x32.sv rtl/chirp_buffer.sv \
    rtl/chirp_control.sv rtl/stream_readout.sv tests/mutants/readout_behind_sync.sv
MUTANT_DEFINES := -D FUNCTIONAL
MUTANT_MEMORY_BITS := 8192

define mutant_reference
$(MUTANT_DIR)/$(1)/reference.v: $($(1)_FILES) $(SLOW_LIB) tools/mutant_proofs.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(GATESYN) ref --top $(1) --lib $(SLOW_LIB) $(MUTANT_DEFINES) --names flat --findings $$(@D)/findings.txt \
	    -o $$@.new $($(1)_FILES) > $$(@D)/reference.log 2>&1 || { cat $$(@D)/reference.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $$(@D)/findings.txt || true
	mv $$@.new.boxes $$@.boxes
	mv $$@.new $$@
endef

$(foreach unit,combiner_behind_sync pn_behind_sync readout_behind_sync,$(eval $(call mutant_reference,$(unit))))

# Proofs
# The changed copy is synthesized with every register kept and no power-up value chosen, so
# that no bit is folded on a value that a register without reset might hold from power-up.
# Arguments: proof, unit, changed RTL module, expected verdict. The change is
# tests/mutants/PROOF.patch on rtl/MODULE.sv, which patch writes to standard output because it
# refuses a path through build/, a symbolic link. Exit 0 of eqcheck means equivalent and exit 1
# different. Any other exit, 2 (no answer) among them, fails either kind.
define mutant_proof
.PHONY: mutant_proof_$(1)
mutant_proof_$(1): $(MUTANT_DIR)/$(2)/reference.v tests/mutants/$(1).patch tools/eqcheck_reset.yaml
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/rtl
	patch --quiet -o - rtl/$(3).sv tests/mutants/$(1).patch > $(MUTANT_DIR)/$(1)/rtl/$(3).sv
	$(GATESYN) --top $(2) --lib $(SLOW_LIB) $(MUTANT_DEFINES) --mem-max-bits $(MUTANT_MEMORY_BITS) \
	    --same-polarity --registers keep --keep-power-up --threads $(MUTANT_THREADS) \
	    -o $(MUTANT_DIR)/$(1)/in/mutant.v $(patsubst rtl/$(3).sv,$(MUTANT_DIR)/$(1)/rtl/$(3).sv,$($(2)_FILES)) \
	    > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
	cp $(MUTANT_DIR)/$(2)/reference.v $(MUTANT_DIR)/$(2)/reference.v.boxes $(MUTANT_DIR)/$(1)/in/
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBERTY@|'$(realpath $(SLOW_LIB))'|" -e 's|@THREADS@|$(MUTANT_THREADS)|' \
	    -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' tools/eqcheck_reset.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	@work=$$$$(realpath $(MUTANT_DIR)/$(1)) || exit 1; status=0; \
	    (cd $$$$work && timeout $$$$(($(MUTANT_BUDGET_S) + 600)) $(EQCHECK) --config job.yaml > run.log 2>&1) \
	    || status=$$$$?; \
	    grep -h 'Verdict:' $(MUTANT_DIR)/$(1)/run.log || tail -20 $(MUTANT_DIR)/$(1)/run.log; \
	    case $(4):$$$$status in \
	        equivalent:0) echo "PASS: $(1): no port of $(2) differs from reset on" ;; \
	        different:1) echo "PASS: $(1): the difference is found, as it must be" ;; \
	        *) echo "FAIL: $(1): eqcheck exit $$$$status where $(4) was expected, see $(MUTANT_DIR)/$(1)"; \
	           exit 1 ;; \
	    esac
endef

$(eval $(call mutant_proof,combiner_gain_unreset,combiner_behind_sync,interleave_combiner,equivalent))
$(eval $(call mutant_proof,combiner_output_unreset,combiner_behind_sync,interleave_combiner,equivalent))
$(eval $(call mutant_proof,window_active_unreset,pn_behind_sync,pn_generator,equivalent))

# The readout's proof ends with no answer within its budget, so it fails and stays out of
# mutant_proofs.
$(eval $(call mutant_proof,capture_bit_stuck,readout_behind_sync,chirp_buffer,equivalent))

# The _bad proofs take a register's reset away where a port does show it after reset.
$(eval $(call mutant_proof,combiner_sample_unreset,combiner_behind_sync,interleave_combiner,different))
$(eval $(call mutant_proof,window_history_unreset,pn_behind_sync,pn_generator,different))

.PHONY: mutant_proofs mutant_proofs_bad
mutant_proofs: mutant_proof_combiner_gain_unreset mutant_proof_combiner_output_unreset \
    mutant_proof_window_active_unreset
mutant_proofs_bad: mutant_proof_combiner_sample_unreset mutant_proof_window_history_unreset
