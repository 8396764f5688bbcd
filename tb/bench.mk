# Bench builds and runs in Verilator

# Each bank count builds in a folder of its own, so no objects are shared
DATA_BANKS ?= 16
ifeq ($(DATA_BANKS),16)
BENCH_BUILD ?= build/tb
BENCH_DEFINES :=
else
BENCH_BUILD ?= build/tb_banks$(DATA_BANKS)
BENCH_DEFINES := +define+LSU_DATA_BANKS=$(DATA_BANKS)
endif

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell cat tb/files.f)
BENCH_THREADS ?= 4
PERIOD_NS ?= 0.9009
RUN ?= +test=workload

VERILATOR ?= verilator
VERILATOR_DIR := $(BENCH_BUILD)/verilator

.PHONY: bench-verilator-build bench-verilator-run

bench-verilator-build: $(VERILATOR_DIR)/Vlsu_tb

# The bench is built as the sign-off run builds it: binary, timing, warnings not fatal.
$(VERILATOR_DIR)/Vlsu_tb: design.json tb/files.f $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lsu_tb --Mdir $(VERILATOR_DIR) -o Vlsu_tb $(BENCH_DEFINES) $(BENCH_RTL) -f tb/files.f \
	  > $(VERILATOR_DIR)/build.log 2>&1 || (tail -40 $(VERILATOR_DIR)/build.log; exit 1)

bench-verilator-run: bench-verilator-build
	$(VERILATOR_DIR)/Vlsu_tb $(RUN) +period_ns=$(PERIOD_NS)
