# Simulator command of the scan shift check, called by scripts/scan_shift.sh

POPPY := poppy
SCAN_DIR ?= build/verif/scan
SCAN_THREADS ?= 4

.PHONY: scan_sim

scan_sim:
	$(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    --timescale 1ns/1ps -nospecify > $(SCAN_DIR)/sim.log 2>&1
