# Bench runs in the simulator, beside tb/bench.mk

include tools/tools.mk

SIM_SEED ?= 1
SIM_DIR := $(BENCH_BUILD)/sim

.PHONY: bench-sim-run

# Four-state run, compiled and run in one call
bench-sim-run:
	mkdir -p $(SIM_DIR)
	$(SIM) sim --timescale 1ns/1ps --cache $(SIM_DIR) --build-threads $(BENCH_THREADS) --threads 1 \
	  $(BENCH_DEFINES) $(BENCH_RTL) -f tb/files.f --top lsu_tb --seed $(SIM_SEED) $(RUN) +period_ns=$(PERIOD_NS)
