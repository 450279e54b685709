# Testbench on the RTL from random initial states

BENCH_RANDOM_DIR ?= build/bench-random
BENCH_RANDOM_RTL ?= rtl
BENCH_RANDOM_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
BENCH_RANDOM_JOBS := 2

.PHONY: bench-random

# Every run is the workload test from a fresh random start, because the power-up state only
# matters up to the first core reset, which every test begins with. The RTL's assertions stay
# on: each module holds them off until its reset has acted.
bench-random:
	rm -rf $(BENCH_RANDOM_DIR)/obj $(BENCH_RANDOM_DIR)/logs
	mkdir -p $(BENCH_RANDOM_DIR)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lanai_slr_tb -j $(BENCH_RANDOM_JOBS) --x-initial unique --x-assign unique \
	  -Mdir $(BENCH_RANDOM_DIR)/obj -o Vlanai_slr_tb $(BENCH_SOURCES) $(BENCH_RANDOM_RTL)/*.v \
	  > $(BENCH_RANDOM_DIR)/build.log 2>&1 || { tail -40 $(BENCH_RANDOM_DIR)/build.log; exit 1; }
	printf '%s\n' $(BENCH_RANDOM_SEEDS) | xargs -P $(BENCH_RANDOM_JOBS) -I{} sh -c \
	  '$(BENCH_RANDOM_DIR)/obj/Vlanai_slr_tb +test=workload +verilator+rand+reset+2 \
	  +verilator+seed+{} +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_RANDOM_DIR)/logs/seed{}.log 2>&1; true'
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  log=$(BENCH_RANDOM_DIR)/logs/seed$$seed.log; \
	  last=$$(sed '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/,$$d' $$log | grep -v '^FIGURE \|^ *$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    echo "PASS seed $$seed"; \
	  else \
	    echo "FAIL seed $$seed: $$(grep -m 1 'BENCH FAIL\|%Error' $$log || tail -n 1 $$log)"; \
	  fi; \
	done | tee $(BENCH_RANDOM_DIR)/summary.txt
	! grep -q "^FAIL" $(BENCH_RANDOM_DIR)/summary.txt
