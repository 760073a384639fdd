# Simulator command of the four-state bench runs, called by scripts/bench_four_state.sh

POPPY := poppy
BENCH_DIR ?= build/verif/bench
BENCH_TOP ?= gaibandha_cal_tb
BENCH_DUT ?= gaibandha_cal
BENCH_NAME ?= workload
BENCH_ARGS ?= +test=workload
BENCH_START ?=
BENCH_THREADS ?= 3

.PHONY: bench_sim

# With BENCH_START set to N, the design starts from random two-state values drawn from N.
# poppy exits 1 after a failed assertion or $error but lets the bench print its own verdict,
# so the exit status, the failed assertions and all error messages are written beside the log.
bench_sim:
	@status=0; $(POPPY) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 \
	    $(if $(BENCH_START),--two-state=random:$(BENCH_START) --two-state-module $(BENCH_DUT)) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --timescale 1ns/1ps \
	    $(BENCH_ARGS) > $(BENCH_DIR)/$(BENCH_NAME).log 2>&1 || status=$$?; \
	    grep -c '\[ProcAssertFail\]' $(BENCH_DIR)/$(BENCH_NAME).log > $(BENCH_DIR)/$(BENCH_NAME).assertions; \
	    grep -c -E '^(ERROR|FATAL): ' $(BENCH_DIR)/$(BENCH_NAME).log > $(BENCH_DIR)/$(BENCH_NAME).errors; \
	    echo $$status > $(BENCH_DIR)/$(BENCH_NAME).status
