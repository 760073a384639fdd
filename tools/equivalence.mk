# Equivalence of the synthesized and the last netlist with the RTL, included by the Makefile

DESIGN ?= gaibandha_cal
BUILD ?= build/$(DESIGN)
VERIF_DIR ?= build/verif
GATESYN ?= gatesyn
EQCHECK := eqcheck
EQCHECK_DIR := $(VERIF_DIR)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 900
EQCHECK_LIBS ?= $(SLOW_LIB) $(SRAM_SLOW_LIB)

# A level with hardened partitions gives their ports to both netlists of the netlist job.
EQCHECK_NETLIST_JOB := $(if $(BLACKBOXES),tools/eqcheck_netlist_boxes.yaml,tools/eqcheck_netlist.yaml)

# Clocks and the test inputs held in functional mode; the partition has one clock, clk, and no
# scan_mode.
EQCHECK_CLOCKS ?= core_clk, axil_clk
EQCHECK_CONSTANTS ?= scan_en: 0, scan_mode: 0

# Netlists
# The synthesized netlist is proved with the stages of its own run. The last netlist is that
# of the finished layout, or of the stage that LAST_STAGE names (place, cts, route, eco or closure).
EQCHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES ?= $(dir $(EQCHECK_SYNTH_NETLIST))stages
LAST_STAGE ?= final
LAST_NETLIST ?= $(if $(filter final,$(LAST_STAGE)),$(BUILD)/final/$(DESIGN).v,$(VERIF_DIR)/$(LAST_STAGE)/$(DESIGN).v)

.PHONY: equivalence_synth equivalence_final

# Netlists of the layout, also for the scan shift simulation
$(BUILD)/final/$(DESIGN).v: $(FINAL_DB)
	test -s $@

$(VERIF_DIR)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb
	@mkdir -p $(@D)
	rm -f $@
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ \
	    | laypnr -threads 1 -no_splash -no_init -exit /dev/stdin > $(@D)/write_netlist.log 2>&1 \
	    || { cat $(@D)/write_netlist.log; exit 1; }
	test -s $@

# Reference
$(EQCHECK_DIR)/reference/reference.v: $(RTL_FILES) $(EQCHECK_LIBS) tools/equivalence.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix -G ,$(RTL_PARAMETERS)) \
	    $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --blackbox ,$(BLACKBOXES)) \
	    --names flat --remove-port scan_out --findings $(@D)/findings.txt -o $@.new $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { cat $(@D)/reference.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $(@D)/findings.txt || true
	mv $@.new.boxes $@.boxes
	mv $@.new $@

# Scan outputs
# The RTL ties scan_out low and the stitched netlist drives it from the chains, so the port is
# taken off a copy of each netlist and its nets are kept as plain wires.
define strip_scan_out
	perl -0777 -pe 's/(module\s[^;]*?)\s*,\s*scan_out\b/$$1/s or die "no scan_out in the port list of $(1)\n"; \
	    s/^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)/$$1wire$$2/m or die "no scan_out output in $(1)\n"' \
	    $(1) > $(2)
endef

# Job
# eqcheck refuses paths through a symbolic link, and build/ is one, so each job runs in its real
# folder with the inputs in in/. Only exit 0 passes, since 2 means that no answer was found.
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(realpath $(lib))'))

define run_eqcheck
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" \
	    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' $(2) > $(1)/job.yaml
	@work=$$(realpath $(1)) || exit 1; status=0; \
	    (cd $$work && timeout $$(($(EQCHECK_BUDGET_S) + 600)) $(EQCHECK) --config job.yaml > run.log 2>&1) \
	    || status=$$?; \
	    grep -h 'Verdict:' $(1)/run.log || tail -20 $(1)/run.log; \
	    if [ $$status -ne 0 ]; then echo "FAIL: $(3): eqcheck exit $$status, see $(1)"; exit 1; fi; \
	    echo "PASS: $(3)"
endef

equivalence_synth: $(EQCHECK_DIR)/reference/reference.v $(EQCHECK_SYNTH_NETLIST)
	@for lib in $(EQCHECK_LIBS); do test -f $$lib || { echo "eqcheck: missing $$lib"; exit 1; }; done
	@test -f $(EQCHECK_STAGES)/hints.lec \
	    || { echo "eqcheck: no stages in $(EQCHECK_STAGES), synthesize again"; exit 1; }
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth/in
	cp $< $<.boxes $(EQCHECK_DIR)/synth/in/
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/synth/in/stages
	$(call strip_scan_out,$(EQCHECK_SYNTH_NETLIST),$(EQCHECK_DIR)/synth/in/$(DESIGN).v)
	$(call run_eqcheck,$(EQCHECK_DIR)/synth,tools/eqcheck_rtl.yaml,$(EQCHECK_SYNTH_NETLIST) equals the RTL)

# The last netlist is proved against the synthesized one, register by register, and that one
# against the RTL above. A direct job from the RTL took 23 minutes on the placed netlist, where
# these two take under a minute.
equivalence_final: equivalence_synth $(LAST_NETLIST)
	rm -rf $(EQCHECK_DIR)/final
	mkdir -p $(EQCHECK_DIR)/final/in
	cp $(EQCHECK_DIR)/synth/in/$(DESIGN).v $(EQCHECK_DIR)/final/in/synthesized.v
	$(if $(BLACKBOXES),cp $(EQCHECK_DIR)/reference/reference.v.boxes $(EQCHECK_DIR)/final/in/boxes.v)
	$(call strip_scan_out,$(LAST_NETLIST),$(EQCHECK_DIR)/final/in/$(DESIGN).v)
	$(call run_eqcheck,$(EQCHECK_DIR)/final,$(EQCHECK_NETLIST_JOB),$(LAST_NETLIST) equals the synthesized netlist)
