# top-level testbench: self-test of the neighbour modem, and the bench runs against the RTL

BENCH_OUT      ?= build/bench
BENCH_JOBS     ?= 2
BENCH_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MACROS   := $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_RTL      := $(if $(strip $(BENCH_RTL)),$(BENCH_RTL),$(wildcard rtl/*.sv))
BENCH_TB       := tb/raintree_tb_pkg.sv tb/raintree_spi_host.sv tb/raintree_tap_host.sv tb/raintree_tb.sv
BENCH_RUNS     := workload resets drift registers+tap+mbist latestart+trainstep strongtone+silence
BENCH_RUNS     += ctrlstop shortlimit rejoin
BENCH_RUNS     += maplost+echostart fullload farphase+ownecho
BENCH_PERIOD   := 9.708
BENCH_FLAGS    := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                  -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD

.PHONY: bench-selftest bench bench-build

$(BENCH_OUT)/selftest/selftest: tb/raintree_tb_pkg.sv tests/bench/raintree_bench_selftest.sv
	@mkdir -p $(BENCH_OUT)
	verilator $(BENCH_FLAGS) --top-module raintree_bench_selftest -Mdir $(BENCH_OUT)/selftest -o selftest $^ \
	    > $(BENCH_OUT)/selftest_build.log 2>&1

bench-selftest: $(BENCH_OUT)/selftest/selftest
	$< | tee $(BENCH_OUT)/selftest.log | tail -3
	@tail -n 5 $(BENCH_OUT)/selftest.log | grep -q "^BENCH PASS"

$(BENCH_OUT)/tb/raintree_tb: $(BENCH_TB) $(BENCH_RTL) $(wildcard tests/models/*.v)
	@mkdir -p $(BENCH_OUT)
	verilator $(BENCH_FLAGS) --top-module raintree_tb -Mdir $(BENCH_OUT)/tb -o raintree_tb \
	    $(BENCH_TB) $(BENCH_RTL) $(wildcard tests/models/*.v) $(BENCH_MACROS) > $(BENCH_OUT)/tb_build.log 2>&1

bench-build: $(BENCH_OUT)/tb/raintree_tb

# every run, each passing when its last line is BENCH PASS
bench: $(BENCH_OUT)/tb/raintree_tb
	@failed=""; for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/$$run.log 2>&1; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_OUT)/$$run.log | tail -n 1); \
	    printf "%-10s %-24s %.1f s\n" $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	    [ "$$(grep -v '^- ' $(BENCH_OUT)/$$run.log | tail -n 1)" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	grep -h "^FIGURE" $(BENCH_OUT)/*.log || true; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
