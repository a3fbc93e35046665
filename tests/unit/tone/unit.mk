# per-tone unit tests: make -f tests/unit/tone/unit.mk unit-tone (from the repository root)
TONE_BUILD := build/unit/tone
TONE_RTL   := rtl/rt_tone.sv rtl/rt_tone_rx.sv rtl/rt_tone_tx.sv rtl/rt_tone_track.sv rtl/rt_tone_mac.sv \
              rtl/rt_tone_gain.sv rtl/rt_tone_sine.sv rtl/rt_clock_gate.sv
TONE_TB    := tests/unit/tone/tb_tone.sv tests/unit/tone/sg13g2_slgcp_1.sv
TONE_TESTS := tx startup drift drift10 mapchange spi proposal verdict readylimit inversion silent

.PHONY: unit-tone unit-tone-synth

$(TONE_BUILD)/tx_expect.hex: tests/unit/tone/gen_vectors.py tests/unit/tone/ref_tone.py
	mkdir -p $(TONE_BUILD)
	python3 tests/unit/tone/gen_vectors.py $(TONE_BUILD)

$(TONE_BUILD)/obj/Vtb_tone: $(TONE_RTL) $(TONE_TB) tests/unit/tone/tb_tone_tests.svh
	mkdir -p $(TONE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tone \
	    -Itests/unit/tone -Mdir $(TONE_BUILD)/obj $(TONE_RTL) $(TONE_TB) > $(TONE_BUILD)/verilator.log 2>&1

unit-tone: $(TONE_BUILD)/obj/Vtb_tone $(TONE_BUILD)/tx_expect.hex
	@rm -f $(TONE_BUILD)/results.txt
	@for t in $(TONE_TESTS); do \
	    $(TONE_BUILD)/obj/Vtb_tone +test=$$t +vectors=$(TONE_BUILD) > $(TONE_BUILD)/$$t.log 2>&1; \
	    (grep -h "^TEST" $(TONE_BUILD)/$$t.log || echo "TEST $$t FAIL (no verdict)") | tee -a $(TONE_BUILD)/results.txt; \
	done
	@python3 tests/unit/tone/check_model.py $(TONE_BUILD) | tee -a $(TONE_BUILD)/results.txt
	@! grep -q FAIL $(TONE_BUILD)/results.txt

unit-tone-synth:
	mkdir -p $(TONE_BUILD)
	TMPDIR=/tmp yosys -c tests/unit/tone/synth.tcl > $(TONE_BUILD)/synth.log 2>&1
	TMPDIR=/tmp ABC=default yosys -c tests/unit/tone/synth.tcl > $(TONE_BUILD)/synth_default.log 2>&1
	@grep -H -E "cells$$" $(TONE_BUILD)/cells_flow.txt $(TONE_BUILD)/cells_default.txt
