PERIPH_OUT  := build/unit/periph
PERIPH_DIR  := tests/unit/periph
PERIPH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PERIPH_VERILATOR := verilator --quiet --binary --timing --assert --x-assign unique --x-initial unique -j 2 \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

PERIPH_MACROS := $(PERIPH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(PERIPH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(PERIPH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(PERIPH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(PERIPH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

PERIPH_SPI   := rtl/rt_spi.sv rtl/rt_spi_shifter.sv rtl/rt_sync.sv rtl/rt_clock_gate.sv
PERIPH_TAP   := rtl/rt_tap.sv rtl/rt_sync.sv rtl/rt_clock_gate.sv
PERIPH_MBIST := rtl/rt_mbist.sv rtl/rt_sync.sv rtl/rt_clock_gate.sv
PERIPH_RAMS  := rtl/rt_ram_2p512x32.sv rtl/rt_ram_1p256x64.sv rtl/rt_ram_1p1024x64.sv
PERIPH_CELLS := tests/models/sg13g2_slgcp_1.v

.PHONY: unit-periph unit-periph-sim unit-periph-rule unit-periph-synth unit-periph-chip

unit-periph: unit-periph-sim unit-periph-rule unit-periph-synth

# benches
$(PERIPH_OUT)/spi/Vtb_spi: $(PERIPH_DIR)/tb_spi.sv $(PERIPH_SPI) $(PERIPH_CELLS)
	@mkdir -p $(@D)
	$(PERIPH_VERILATOR) --top-module tb_spi -Mdir $(@D) $^

$(PERIPH_OUT)/tap/Vtb_tap: $(PERIPH_DIR)/tb_tap.sv $(PERIPH_TAP) $(PERIPH_CELLS)
	@mkdir -p $(@D)
	$(PERIPH_VERILATOR) --top-module tb_tap -Mdir $(@D) $^

$(PERIPH_OUT)/mbist/Vtb_mbist: $(PERIPH_DIR)/tb_mbist.sv $(PERIPH_MBIST) $(PERIPH_RAMS) $(PERIPH_CELLS)
	@mkdir -p $(@D)
	$(PERIPH_VERILATOR) --top-module tb_mbist -Mdir $(@D) $^ $(PERIPH_MACROS)

$(PERIPH_OUT)/rule/Vtb_ram_rule: $(PERIPH_DIR)/tb_ram_rule.sv rtl/rt_ram_2p512x32.sv rtl/rt_ram_1p256x64.sv
	@mkdir -p $(@D)
	$(PERIPH_VERILATOR) --top-module tb_ram_rule -Mdir $(@D) $^ $(PERIPH_MACROS)

# each bench from a zero start and from two random ones
unit-periph-sim: $(PERIPH_OUT)/spi/Vtb_spi $(PERIPH_OUT)/tap/Vtb_tap $(PERIPH_OUT)/mbist/Vtb_mbist
	@for bench in spi tap mbist; do \
	    for seed in 0 11 23; do \
	        log=$(PERIPH_OUT)/$${bench}_$${seed}.log; \
	        $(PERIPH_OUT)/$$bench/Vtb_$$bench +verilator+rand+reset+$$([ $$seed = 0 ] && echo 0 || echo 2) \
	            +verilator+seed+$$((seed + 1)) > $$log 2>&1; \
	        echo "seed $$seed: $$(grep -E '^(UNIT|FIGURE)' $$log | tr '\n' ' ')"; \
	        grep -E "^MISS" $$log | head -10; \
	        grep -q "^UNIT PASS" $$log || exit 1; \
	    done; \
	done

# the enable rule holds for a legal sequence, and its assertions fire for each broken one
unit-periph-rule: $(PERIPH_OUT)/rule/Vtb_ram_rule
	@$< +case=good > $(PERIPH_OUT)/rule_good.log 2>&1 && grep -q "^UNIT PASS" $(PERIPH_OUT)/rule_good.log
	@echo "UNIT PASS enable rule, legal sequence"
	@for case in rise fall after collision; do \
	    if $< +case=$$case > $(PERIPH_OUT)/rule_$$case.log 2>&1; then \
	        echo "UNIT FAIL enable rule: case $$case was not caught"; exit 1; \
	    fi; \
	    grep -m1 "Assertion failed" $(PERIPH_OUT)/rule_$$case.log || exit 1; \
	done
	@echo "UNIT PASS enable rule, broken sequences caught"

# cell counts at the typical corner
unit-periph-synth:
	@mkdir -p $(PERIPH_OUT)/synth
	@for unit in rt_spi:"$(PERIPH_SPI)" rt_tap:"$(PERIPH_TAP)" rt_mbist:"$(PERIPH_MBIST)" \
	             rt_ram_2p512x32:rtl/rt_ram_2p512x32.sv rt_ram_1p256x64:rtl/rt_ram_1p256x64.sv \
	             rt_ram_1p1024x64:rtl/rt_ram_1p1024x64.sv; do \
	    top=$${unit%%:*}; \
	    UNIT_TOP=$$top UNIT_OUT=$(PERIPH_OUT)/synth UNIT_FILES="$${unit#*:}" \
	        yosys -q -l $(PERIPH_OUT)/synth/$$top.log -c $(PERIPH_DIR)/synth_unit.tcl > /dev/null || exit 1; \
	    printf "%-18s %s\n" $$top "$$(grep -E 'cells$$' $(PERIPH_OUT)/synth/$${top}_stat.txt | awk '{print $$1, "cells"}')"; \
	done

# the peripherals through the pads, with the whole core; it needs every unit of the core in rtl/
PERIPH_CHIP_RTL := $(filter-out rtl/raintree_chip.sv,$(wildcard rtl/*.sv)) rtl/raintree_chip.sv

$(PERIPH_OUT)/chip/Vtb_chip: $(PERIPH_DIR)/tb_chip.sv $(PERIPH_CHIP_RTL) $(wildcard tests/models/*.v)
	$(PERIPH_VERILATOR) -Wno-PINMISSING -Wno-MULTIDRIVEN --top-module tb_chip -Mdir $(@D) $^ $(PERIPH_MACROS)

unit-periph-chip: $(PERIPH_OUT)/chip/Vtb_chip
	@$< > $(PERIPH_OUT)/chip.log 2>&1; grep -E "^(UNIT|MISS|FIGURE)" $(PERIPH_OUT)/chip.log | head -20
	@grep -q "^UNIT PASS" $(PERIPH_OUT)/chip.log
