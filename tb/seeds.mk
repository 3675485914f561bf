# Skew run over many seeds

.PHONY: bench-seeds

BENCH_SEEDS_FIRST ?= 1
BENCH_SEEDS_LAST ?= 100
BENCH_SEEDS_JOBS ?= 8
BENCH_SEEDS_BUILD ?= build/bench_seeds
BENCH_SEEDS_BINARY := $(BENCH_SEEDS_BUILD)/obj/bench

# design and bench files as design.json lists them, with bench models of the three kit cells in the RTL
bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_SEEDS_RTL := $(call bench_json,d["files"])
BENCH_SEEDS_FILES := $(call bench_json,d["bench"]["files"])
BENCH_SEEDS_TOP := $(call bench_json,[d["bench"]["top"]])
BENCH_SEEDS_INCLUDES := $(addprefix -I,$(call bench_json,d["bench"]["inc"]) rtl/common rtl/lane rtl/top) -Imodel

$(BENCH_SEEDS_BINARY): tb/bfe_cell_models.sv $(BENCH_SEEDS_RTL) $(BENCH_SEEDS_FILES) tb/tourmaline_bfe_tests.svh \
	  rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
	mkdir -p $(BENCH_SEEDS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	  --Mdir $(BENCH_SEEDS_BUILD)/obj -o bench --top-module $(BENCH_SEEDS_TOP) $(BENCH_SEEDS_INCLUDES) \
	  tb/bfe_cell_models.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
	  $(BENCH_SEEDS_RTL) $(BENCH_SEEDS_FILES) > $(BENCH_SEEDS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_SEEDS_BUILD)/build.log; exit 1; }

# run the many-draw skew run once per seed, then sum up the draws of every seed
bench-seeds: $(BENCH_SEEDS_BINARY)
	rm -f $(BENCH_SEEDS_BUILD)/seed_*.log
	@echo "bench-seeds: seeds $(BENCH_SEEDS_FIRST) to $(BENCH_SEEDS_LAST), $(BENCH_SEEDS_JOBS) at a time"
	seq $(BENCH_SEEDS_FIRST) $(BENCH_SEEDS_LAST) | xargs -P $(BENCH_SEEDS_JOBS) -I SEED sh -c \
	  '$(BENCH_SEEDS_BINARY) +verilator+seed+SEED +test=skew +seed=SEED +period_ns=0.8888 \
	  > $(BENCH_SEEDS_BUILD)/seed_SEED.log 2>&1; echo "bench-seeds: seed SEED: $$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(BENCH_SEEDS_BUILD)/seed_SEED.log || echo no verdict)"'
	python3 tb/seeds_summary.py $(BENCH_SEEDS_BUILD) $(BENCH_SEEDS_FIRST) $(BENCH_SEEDS_LAST)
