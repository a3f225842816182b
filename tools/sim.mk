# Simulator command line of the sign-off checks' own benches

ifndef SIM_MK
SIM_MK := 1

include tools/tools.mk

sim_default_goal := $(.DEFAULT_GOAL)

# Four-state run from an unknown start: $(SIM_FOUR_STATE) TOP FILES... PLUSARGS...
# The same line runs RTL and netlists, whose kit cell models are simulated
# without their specify blocks. The bench decides pass or fail and prints it.
SIM_FOUR_STATE = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL --top

# Reset runs of the top-level bench from random register contents
# Every register and memory of cbc_top starts two-state from the seed, and the
# bench's stimulus takes the same seed.
BENCH_RANDOM_RUNS ?= reset_compute reset_fabric reset_both
BENCH_RANDOM_SEEDS ?= 1 2 3 4
BENCH_RANDOM_BUILD ?= build/bench_random
BENCH_RTL_DIR ?= rtl
BENCH_TB_DIR ?= tb
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SOURCES = $(sort $(wildcard $(BENCH_RTL_DIR)/common/*.sv)) $(sort $(wildcard $(BENCH_RTL_DIR)/tile/*.sv)) \
	$(sort $(wildcard $(BENCH_RTL_DIR)/top/*.sv)) tb/cells/sg13g2_slgcp_1.v $(BENCH_SRAM_MODELS) \
	$(BENCH_TB_DIR)/cbc_tb_pkg.sv $(BENCH_TB_DIR)/cbc_tb.sv
BENCH_RANDOM_START = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL --top cbc_tb \
	--two-state-module cbc_top --two-state=random:

.PHONY: bench-random-start
bench-random-start:
	@mkdir -p $(BENCH_RANDOM_BUILD); \
	passed=0; failed=0; \
	for run in $(BENCH_RANDOM_RUNS); do \
	  for seed in $(BENCH_RANDOM_SEEDS); do \
	    log=$(BENCH_RANDOM_BUILD)/$$run.seed$$seed.log; \
	    timeout 300 $(BENCH_RANDOM_START)$$seed $(BENCH_SOURCES) +test=$$run +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "PASS $$run seed $$seed"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL $$run seed $$seed: exit $$status, $$log"; grep -m 3 -E '^ERROR|error' $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench-random-start: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.DEFAULT_GOAL := $(sim_default_goal)

endif
