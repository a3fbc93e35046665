LINE_TESTS  := tests/unit/line
LINE_OUT    := build/unit/line
LINE_RTL    := rtl/rt_line.sv rtl/rt_echo.sv rtl/rt_clocks.sv rtl/rt_sync.sv rtl/rt_clock_gate.sv rtl/rt_clock_mux.sv
LINE_MODELS := tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v
LINE_SIM     = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2

# side, taps and the runs of each line build
LINE_BUILDS := 0_32 1_24 0_40 1_31
LINE_RUNS_0_32 := tx converge acquire acquire_echo move reacquire stop silent silent_return weak
LINE_RUNS_1_24 := tx converge acquire move silent silent_return weak
LINE_RUNS_0_40 := tx converge acquire move silent silent_return weak
LINE_RUNS_1_31 := tx converge
LINE_SEEDS := 1 2
ECHO_TAPS_RUNS := 24 32 40

.PHONY: unit-line unit-line-synth

# line interface and per-tone unit together against a far end with a sample-clock offset:
# name, offset in ppm, TRAIN_LEN, window moves needed in DATA, far end's start in samples
LINK_RTL  := rtl/rt_tone.sv rtl/rt_tone_rx.sv rtl/rt_tone_tx.sv rtl/rt_tone_track.sv rtl/rt_tone_mac.sv \
             rtl/rt_tone_gain.sv rtl/rt_tone_sine.sv
LINK_RUNS := plus50:50:16:3:100.3 minus50:-50:16:3:100.3 minus50_train8:-50:8:3:100.3 common:0:16:0:100.3 \
             plus50_invert:50:16:3:1188.3

unit-line: $(foreach b,$(LINE_BUILDS),$(LINE_OUT)/line_$(b)/sim) \
           $(foreach t,$(ECHO_TAPS_RUNS),$(LINE_OUT)/echo_$(t)/sim) $(LINE_OUT)/clocks/sim $(LINE_OUT)/link/sim
	@rm -f $(LINE_OUT)/results.txt
	@for taps in $(ECHO_TAPS_RUNS); do \
	    for kind in path:7 full:0 full:5 path:2; do \
	        name=$${kind%%:*}; shift=$${kind##*:}; \
	        python3 $(LINE_TESTS)/echo_vectors.py --taps $$taps --shift $$shift --kind $$name \
	            --out $(LINE_OUT)/vectors_$${taps}_$${name}_$$shift > $(LINE_OUT)/echo_$${taps}_$${name}_$$shift.log || exit 1; \
	        $(LINE_OUT)/echo_$$taps/sim +vectors=$(LINE_OUT)/vectors_$${taps}_$${name}_$$shift +samples=6000 +shift=$$shift \
	            >> $(LINE_OUT)/echo_$${taps}_$${name}_$$shift.log 2>&1; \
	        grep -h -E "^(PASS|FAIL)" $(LINE_OUT)/echo_$${taps}_$${name}_$$shift.log >> $(LINE_OUT)/results.txt \
	            || echo "FAIL: echo $$taps $$name did not finish" >> $(LINE_OUT)/results.txt; \
	    done; \
	done
	@$(foreach b,$(LINE_BUILDS),for run in $(LINE_RUNS_$(b)); do for seed in $(LINE_SEEDS); do \
	    log=$(LINE_OUT)/line_$(b)_$${run}_$$seed.log; \
	    timeout 600 $(LINE_OUT)/line_$(b)/sim +test=$$run +seed=$$seed > $$log 2>&1; \
	    grep -h -E "^(PASS|FAIL)" $$log >> $(LINE_OUT)/results.txt \
	        || echo "FAIL: line $(b) $$run $$seed did not finish" >> $(LINE_OUT)/results.txt; \
	done; done;)
	@for run in $(LINK_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    $(LINE_OUT)/link/sim +test=$$1 +ppm=$$2 +train=$$3 +moves=$$4 +far_start=$$5 > $(LINE_OUT)/link_$$1.log 2>&1; \
	    grep -h -E "^(PASS|FAIL)" $(LINE_OUT)/link_$$1.log >> $(LINE_OUT)/results.txt \
	        || echo "FAIL: link $$1 did not finish" >> $(LINE_OUT)/results.txt; \
	done
	@$(LINE_OUT)/clocks/sim > $(LINE_OUT)/clocks.log 2>&1; \
	    grep -h -E "^(PASS|FAIL)" $(LINE_OUT)/clocks.log >> $(LINE_OUT)/results.txt \
	    || echo "FAIL: clocks did not finish" >> $(LINE_OUT)/results.txt
	@cat $(LINE_OUT)/results.txt
	@! grep -q FAIL $(LINE_OUT)/results.txt

$(LINE_OUT)/line_%/sim: $(LINE_TESTS)/tb_line.sv $(LINE_RTL) $(LINE_MODELS)
	@mkdir -p $(@D)
	$(LINE_SIM) --top-module tb_line -GSIDE=$(word 1,$(subst _, ,$*)) -GECHO_TAPS=$(word 2,$(subst _, ,$*)) \
	    --Mdir $(@D) -o sim $(LINE_TESTS)/tb_line.sv $(LINE_RTL) $(LINE_MODELS) > $(@D).build.log 2>&1

$(LINE_OUT)/link/sim: $(LINE_TESTS)/tb_link.sv $(LINE_RTL) $(LINK_RTL) $(LINE_MODELS)
	@mkdir -p $(@D)
	$(LINE_SIM) --top-module tb_link --Mdir $(@D) -o sim $(LINE_TESTS)/tb_link.sv $(LINE_RTL) $(LINK_RTL) \
	    $(LINE_MODELS) > $(@D).build.log 2>&1

$(LINE_OUT)/echo_%/sim: $(LINE_TESTS)/tb_echo.sv rtl/rt_echo.sv rtl/rt_clock_gate.sv tests/models/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(LINE_SIM) --top-module tb_echo -GECHO_TAPS=$* --Mdir $(@D) -o sim \
	    $(LINE_TESTS)/tb_echo.sv rtl/rt_echo.sv rtl/rt_clock_gate.sv tests/models/sg13g2_slgcp_1.v > $(@D).build.log 2>&1

$(LINE_OUT)/clocks/sim: $(LINE_TESTS)/tb_clocks.sv rtl/rt_clocks.sv rtl/rt_sync.sv rtl/rt_clock_mux.sv tests/models/sg13g2_mux2_2.v
	@mkdir -p $(@D)
	$(LINE_SIM) --top-module tb_clocks --Mdir $(@D) -o sim \
	    $(LINE_TESTS)/tb_clocks.sv rtl/rt_clocks.sv rtl/rt_sync.sv rtl/rt_clock_mux.sv tests/models/sg13g2_mux2_2.v \
	    > $(@D).build.log 2>&1

# trial synthesis of the line interface at each tap count, and of the clocks unit
LINE_TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

unit-line-synth:
	@for taps in 24 32 40; do \
	    mkdir -p $(LINE_OUT)/synth_line_$$taps; \
	    TMPDIR=/tmp UNIT_OUT=$(LINE_OUT)/synth_line_$$taps UNIT_TOP=rt_line UNIT_LIB=$(LINE_TYP_LIB) \
	    UNIT_PARAMS="-G SIDE=0 -G ECHO_TAPS=$$taps" UNIT_FILES="rtl/rt_line.sv rtl/rt_echo.sv rtl/rt_clock_gate.sv" \
	    UNIT_ABC=flow/abc.script yosys -q -l $(LINE_OUT)/synth_line_$$taps/synth.log -c $(LINE_TESTS)/synth_unit.tcl || exit 1; \
	    echo "rt_line ECHO_TAPS $$taps: $$(grep -E 'cells$$' $(LINE_OUT)/synth_line_$$taps/stat.txt | head -1)"; \
	done
	@mkdir -p $(LINE_OUT)/synth_clocks
	@TMPDIR=/tmp UNIT_OUT=$(LINE_OUT)/synth_clocks UNIT_TOP=rt_clocks UNIT_LIB=$(LINE_TYP_LIB) UNIT_PARAMS="" \
	    UNIT_FILES="rtl/rt_clocks.sv rtl/rt_sync.sv rtl/rt_clock_mux.sv" \
	    UNIT_ABC=flow/abc.script yosys -q -l $(LINE_OUT)/synth_clocks/synth.log -c $(LINE_TESTS)/synth_unit.tcl
	@echo "rt_clocks: $$(grep -E 'cells$$' $(LINE_OUT)/synth_clocks/stat.txt | head -1)"
