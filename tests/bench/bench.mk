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

# The sign-off bench builds the chip as delivered (24 taps). A second build runs the canceller at 40 taps,
# the other end of the accepted range, for the runs that start up beside an echo.
BENCH_TAPS_40  := -GECHO_TAPS=40 +define+BENCH_CHIP_PARAMETERS
BENCH_RUNS_40  := echostart farphase+ownecho

BENCH_LOGS     := $(foreach run,$(BENCH_RUNS),$(BENCH_OUT)/$(run).log)
BENCH_LOGS_40  := $(foreach run,$(BENCH_RUNS_40),$(BENCH_OUT)/taps40/$(run).log)

.PHONY: bench-selftest bench bench-build $(BENCH_LOGS) $(BENCH_LOGS_40)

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

$(BENCH_OUT)/tb40/raintree_tb: $(BENCH_TB) $(BENCH_RTL) $(wildcard tests/models/*.v)
	@mkdir -p $(BENCH_OUT)
	verilator $(BENCH_FLAGS) $(BENCH_TAPS_40) --top-module raintree_tb -Mdir $(BENCH_OUT)/tb40 -o raintree_tb \
	    $(BENCH_TB) $(BENCH_RTL) $(wildcard tests/models/*.v) $(BENCH_MACROS) > $(BENCH_OUT)/tb40_build.log 2>&1

bench-build: $(BENCH_OUT)/tb/raintree_tb $(BENCH_OUT)/tb40/raintree_tb

# one run, its verdict and its time; runs go in parallel under make -j
define bench_run
	@mkdir -p $(dir $@)
	@start=$$(date +%s.%N); \
	$< +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $@ | tail -n 1); \
	printf "%-8s %-24s %-24s %.1f s\n" $(1) $* "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

$(BENCH_LOGS): $(BENCH_OUT)/%.log: $(BENCH_OUT)/tb/raintree_tb
	$(call bench_run,24-tap)

$(BENCH_LOGS_40): $(BENCH_OUT)/taps40/%.log: $(BENCH_OUT)/tb40/raintree_tb
	$(call bench_run,40-tap)

# every run of both builds, each passing when its last line is BENCH PASS
bench: $(BENCH_LOGS) $(BENCH_LOGS_40)
	@failed=""; for log in $^; do \
	    [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] || failed="$$failed $$log"; \
	done; \
	grep -h "^FIGURE" $(BENCH_LOGS) || true; \
	grep -h "^FIGURE" $(BENCH_LOGS_40) | sed "s/^FIGURE/FIGURE (40 taps)/" || true; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
