# per-tone unit tests: make -f tests/unit/tone/unit.mk unit-tone (from the repository root)
TONE_BUILD := build/unit/tone
TONE_RTL   := rtl/rt_tone.sv rtl/rt_tone_rx.sv rtl/rt_tone_tx.sv rtl/rt_tone_track.sv rtl/rt_tone_mac.sv \
              rtl/rt_tone_gain.sv rtl/rt_tone_sine.sv rtl/rt_clock_gate.sv
TONE_TB    := tests/unit/tone/tb_tone.sv tests/unit/tone/sg13g2_slgcp_1.sv
TONE_TESTS := tx startup drift drift10 mapchange spi proposal verdict readylimit inversion silent \
              restart restartsilent trainlimit history step3 step7 ownecho ownrestart farstill farframe ownlimit \
              farmix farlimit farcount farown farrestart farpreview pattern readyrow rowinvert \
              rowfirst invertclear
TONE_SIDES := uphole downhole

.PHONY: unit-tone unit-tone-synth unit-tone-mutants

$(TONE_BUILD)/tx_cap.hex: tests/unit/tone/gen_vectors.py tests/unit/tone/ref_tone.py
	mkdir -p $(TONE_BUILD)
	python3 tests/unit/tone/gen_vectors.py $(TONE_BUILD)

$(TONE_BUILD)/rx_echo_0_A_uphole.hex: tests/unit/tone/gen_echo.py model/raintree/link.py model/raintree/tone.py
	mkdir -p $(TONE_BUILD)
	python3 tests/unit/tone/gen_echo.py $(TONE_BUILD)

# one bench for each side, since the side sets the unit's two training sequences
$(TONE_BUILD)/uphole/Vtb_tone: SIDE := 0
$(TONE_BUILD)/downhole/Vtb_tone: SIDE := 1
$(TONE_BUILD)/%/Vtb_tone: $(TONE_RTL) $(TONE_TB) tests/unit/tone/tb_tone_tests.svh
	mkdir -p $(TONE_BUILD)/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tone -GSIDE=$(SIDE) \
	    -Itests/unit/tone -Mdir $(TONE_BUILD)/$* $(TONE_RTL) $(TONE_TB) > $(TONE_BUILD)/verilator_$*.log 2>&1

unit-tone: $(foreach side,$(TONE_SIDES),$(TONE_BUILD)/$(side)/Vtb_tone) $(TONE_BUILD)/tx_cap.hex \
           $(TONE_BUILD)/rx_echo_0_A_uphole.hex
	@rm -f $(TONE_BUILD)/results.txt $(TONE_BUILD)/rx_bins_*.hex $(TONE_BUILD)/rx_tones_*.hex $(TONE_BUILD)/rx_restart_*.hex \
	    $(TONE_BUILD)/rx_own_*
	@for s in $(TONE_SIDES); do for t in $(TONE_TESTS); do \
	    $(TONE_BUILD)/$$s/Vtb_tone +test=$$t +vectors=$(TONE_BUILD) > $(TONE_BUILD)/$$s/$$t.log 2>&1; \
	    (grep -h "^TEST" $(TONE_BUILD)/$$s/$$t.log || echo "TEST $$t $$s FAIL (no verdict)") | tee -a $(TONE_BUILD)/results.txt; \
	done; done
	@python3 tests/unit/tone/check_model.py $(TONE_BUILD) | tee -a $(TONE_BUILD)/results.txt
	@! grep -q FAIL $(TONE_BUILD)/results.txt

# the start-up and history rules undone one at a time, each must fail a run
unit-tone-mutants:
	TONE_BUILD=$(TONE_BUILD) python3 tests/unit/tone/mutants.py

unit-tone-synth:
	mkdir -p $(TONE_BUILD)
	TMPDIR=/tmp yosys -c tests/unit/tone/synth.tcl > $(TONE_BUILD)/synth.log 2>&1
	TMPDIR=/tmp ABC=default yosys -c tests/unit/tone/synth.tcl > $(TONE_BUILD)/synth_default.log 2>&1
	@grep -H -E "cells$$" $(TONE_BUILD)/cells_flow.txt $(TONE_BUILD)/cells_default.txt
