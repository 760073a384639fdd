# Simulator command of the reset X check, called by scripts/xcheck_reset.sh

POPPY := poppy
XCHECK_DIR ?= build/checks/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS ?= 3

.PHONY: xcheck_sim

xcheck_sim:
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	    --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	    --timescale 1ns/1ps -nospecify > $(XCHECK_DIR)/sim.log 2>&1
