# Checks of the derivative's merged layout, included by the Makefile

# The hand-off GDS of the top level, with the partition's layout merged in, and the partition's
# sign-off run whose GDS the merge must hold
MERGED_GDS := build/gaibandha_cal_x4/views/gaibandha_cal_x4.gds
PARTITION_REPORT := build/signoff/cal_channel/report.json
PARTITION_GDS := build/cal_channel/final/cal_channel.gds
MERGED_DIR := build/merged
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
MERGED_DRC_PARTS := 4

.PHONY: partition_gds partition_gds_bad merged_drc merged_drc_bad

# The partition's structures in the merged GDS are those of its signed-off run, four times
partition_gds:
	$(PYTHON_EXE) scripts/check_partition_gds.py $(MERGED_GDS) --cell cal_channel --count 4 \
	    --report $(PARTITION_REPORT)

# A partition GDS with one Metal1 wire moved, and a sign-off report naming that GDS, must both fail.
partition_gds_bad:
	@rm -rf $(MERGED_DIR)/bad_partition; mkdir -p $(MERGED_DIR)/bad_partition
	$(PYTHON_EXE) scripts/make_bad_partition_gds.py $(PARTITION_GDS) $(MERGED_DIR)/bad_partition/cal_channel.gds \
	    cal_channel 8 0 0.48
	@bad=$(MERGED_DIR)/bad_partition; \
	$(PYTHON_EXE) scripts/check_partition_gds.py $(MERGED_GDS) --cell cal_channel --count 4 \
	    --gds $$bad/cal_channel.gds > $$bad/moved.log; code=$$?; cat $$bad/moved.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL cal_channel in .* differs from ' $$bad/moved.log \
	    || { echo "partition_gds_bad: the check did not fail on a moved Metal1 wire"; exit 1; }; \
	sed 's#"$(PARTITION_GDS)"#"'$$bad/cal_channel.gds'"#' $(PARTITION_REPORT) > $$bad/report.json; \
	$(PYTHON_EXE) scripts/check_partition_gds.py $(MERGED_GDS) --cell cal_channel --count 4 \
	    --report $$bad/report.json > $$bad/report.log; code=$$?; cat $$bad/report.log; \
	[ $$code -eq 1 ] && grep -q '^FAIL .* is not the GDS that .* judged' $$bad/report.log \
	    || { echo "partition_gds_bad: the check did not fail on a GDS that the sign-off run did not judge"; exit 1; }
	@echo "PASS: the partition GDS check fails on a moved wire and on a GDS that its sign-off run did not judge"

# The kit's DRC decks, main and extra rules, on the merged layout with the partition's content.
# The whole sign-off run of the top level checks the partition as a black box against its LEF,
# so this run of its own covers the shapes on both sides of the partition edge. Density is left
# out, since the layout has no metal fill. The kit's SRAM layout has Metal1 pin shapes off the
# 5 nm grid (128 in each copy), and sign-off takes the SRAM as a black box, so the grid table
# runs apart, on a copy with the SRAM cell emptied. Every other table reads the SRAMs whole.
SRAM_CELL := RM_IHPSG13_1P_256x32_c2_bm_bist

define kit_drc
cd $(1) && $(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(2)) --topcell=$(3) --run_dir=$(abspath $(1))/run \
    --mp=$(4) $(5) > drc.log 2>&1; code=$$?; cd $(CURDIR) && $(PYTHON_EXE) scripts/drc_summary.py $(1)/run $$code
endef

merged_drc:
	rm -rf $(MERGED_DIR)/drc $(MERGED_DIR)/grid
	@mkdir -p $(MERGED_DIR)/drc $(MERGED_DIR)/grid
	$(PYTHON_EXE) scripts/empty_kit_macro.py $(MERGED_GDS) $(MERGED_DIR)/grid/without_sram.gds $(SRAM_CELL)
	@status=0; \
	$(call kit_drc,$(MERGED_DIR)/grid,$(MERGED_DIR)/grid/without_sram.gds,gaibandha_cal_x4,$(MERGED_DRC_PARTS),--table=offgrid) \
	    || status=1; \
	$(call kit_drc,$(MERGED_DIR)/drc,$(MERGED_GDS),gaibandha_cal_x4,$(MERGED_DRC_PARTS),--no_density --no_offgrid) \
	    || status=1; \
	exit $$status

# Two Metal1 lines 0.10 um apart must fail on M1.b.
merged_drc_bad:
	rm -rf $(MERGED_DIR)/bad_drc
	@mkdir -p $(MERGED_DIR)/bad_drc
	$(PYTHON_EXE) scripts/make_bad_drc_gds.py $(MERGED_DIR)/bad_drc/bad.gds bad_drc
	@$(call kit_drc,$(MERGED_DIR)/bad_drc,$(MERGED_DIR)/bad_drc/bad.gds,bad_drc,2,--no_density --no_offgrid) \
	    > $(MERGED_DIR)/bad_drc/summary.log; status=$$?; cat $(MERGED_DIR)/bad_drc/summary.log; \
	    [ $$status -eq 1 ] && grep -q '^  M1.b: 1$$' $(MERGED_DIR)/bad_drc/summary.log \
	    || { echo "merged_drc_bad: the check did not fail on M1.b"; exit 1; }
	@echo "PASS: the merged DRC fails on two Metal1 lines 0.10 um apart"
