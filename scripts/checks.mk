CHECKS_OUT    := build/checks
PLANNED_CELLS ?= 81809
ESTIMATED_CELLS ?= 33000
SPARE_PREFIX  ?= spare_
SIGNOFF_OUT   ?= build/signoff/raintree
IR_REPORT     ?= $(SIGNOFF_OUT)/report.json

# ECHO_TAPS moves the count by about 3% either way, so a count further from the plan than this calls for a corrected plan
CELLS_TOLERANCE_PCT ?= 5

# the final outputs that the checks read
CHECK_ODB   ?= $(FLOW_OUT)/final.odb
CHECK_GDS   ?= $(FLOW_OUT)/final.gds
SCANNED_ODB ?= $(FLOW_OUT)/5_scan.odb
PAD_TABLE   ?= doc/pads.csv
CLOCK_SLEW_PARASITICS ?= --spef-dir $(SIGNOFF_OUT)/parasitics

OWN_CHECKS := scan-shift xcheck check-floorplan check-spares check-tm2 check-top-layer check-ir check-clock-slew check-cells
OWN_NEGATIVE := $(addsuffix -negative,$(OWN_CHECKS))

.PHONY: own-checks own-checks-negative checks checks-negative $(OWN_CHECKS) $(OWN_NEGATIVE)

# every check runs, and the summary lists each one's verdict
own-checks:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS); status=$$?; \
	    echo "own checks on $(CHECK_ODB):"; \
	    for check in $(OWN_CHECKS); do \
	        printf '  %-18s %s\n' $$check "$$(tail -n 1 $(CHECKS_OUT)/$$check.log 2>/dev/null || echo 'no log')"; \
	    done; exit $$status

own-checks-negative:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory -k $(OWN_NEGATIVE)

checks: own-checks

checks-negative: own-checks-negative

# one log for each check, printed in full, and the script's status as the target's
define run_check
	@mkdir -p $(CHECKS_OUT)
	@$(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; grep -v ORD-0039 $(CHECKS_OUT)/$(1).log; \
	    if [ $$status -ne 0 ] && ! tail -n 1 $(CHECKS_OUT)/$(1).log | grep -q FAIL; then echo "$(1) FAIL, status $$status" >> $(CHECKS_OUT)/$(1).log; fi; \
	    exit $$status
endef

scan-shift:
	$(call run_check,$@,python3 scripts/scan_shift.py --odb $(CHECK_ODB) --out $(CHECKS_OUT)/scan)

xcheck:
	$(call run_check,$@,python3 scripts/xcheck.py --odb $(CHECK_ODB) --out $(CHECKS_OUT)/xcheck)

check-floorplan:
	$(call run_check,$@,openroad -python -no_splash scripts/check_floorplan.py --settings flow/settings.mk \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --pads $(PAD_TABLE))

check-spares:
	$(call run_check,$@,openroad -python -no_splash scripts/check_spares.py --odb $(CHECK_ODB) --reach $(SPARE_REACH_UM))

check-tm2:
	$(call run_check,$@,python3 scripts/check_tm2.py --gds $(CHECK_GDS))

check-top-layer:
	$(call run_check,$@,openroad -python -no_splash scripts/check_top_layer.py --odb $(CHECK_ODB))

check-ir:
	$(call run_check,$@,python3 scripts/check_ir.py --report $(IR_REPORT))

check-clock-slew:
	$(call run_check,$@,python3 scripts/check_clock_slew.py --odb $(CHECK_ODB) $(CLOCK_SLEW_PARASITICS) \
	    --measure --require-inputs --out $(CHECKS_OUT)/clock_slew)

check-cells:
	$(call run_check,$@,openroad -python -no_splash scripts/check_cells.py --odb $(CHECK_ODB) --planned $(PLANNED_CELLS) \
	    --estimate $(ESTIMATED_CELLS) --tolerance-pct $(CELLS_TOLERANCE_PCT) --spare-prefix $(SPARE_PREFIX))

# each check once on a broken input: it must fail, and for the reason planted
define expect_failure
	@if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then echo "$(1): FAIL, the broken input passed"; exit 1; fi
	@grep -q -E '$(3)' $(CHECKS_OUT)/$(1).log || { echo "$(1): FAIL, no line matches '$(3)'"; exit 1; }
	@echo "$(1): PASS, caught: $$(grep -m1 -E '$(3)' $(CHECKS_OUT)/$(1).log)"
endef

scan-shift-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,scan_shift_negative,python3 scripts/scan_shift.py --odb $(CHECK_ODB) \
	    --out $(CHECKS_OUT)/scan_negative --fault scan-enable,^SHIFT FAIL 1 of)
	$(call expect_failure,scan_shift_balance,python3 scripts/scan_shift.py --odb $(CHECK_ODB) \
	    --out $(CHECKS_OUT)/scan_balance --fault scan-balance,^MISS .* the chains are not balanced)
	$(call expect_failure,scan_shift_missing,python3 scripts/scan_shift.py --odb $(CHECKS_OUT)/no_such.odb \
	    --out $(CHECKS_OUT)/scan_missing,no stitched layout)

# the sample counter's lowest bit without its reset never becomes known, and the converter clocks follow it
xcheck-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,xcheck_negative,python3 scripts/xcheck.py --odb $(CHECK_ODB) --out $(CHECKS_OUT)/xcheck_negative \
	    --fault-reset 'u_clocks\.sample_count\[0\]',^MISS output up_adc_clk)
	$(call expect_failure,xcheck_missing,python3 scripts/xcheck.py --odb $(CHECKS_OUT)/no_such.odb \
	    --out $(CHECKS_OUT)/xcheck_missing,no layout)

check-floorplan-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,floorplan_keepout_cell,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --fault keepout-cell,^FAIL  keep-out holds no cell)
	$(call expect_failure,floorplan_keepout_wire,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --fault keepout-wire,^FAIL  keep-out has no signal wire)
	$(call expect_failure,floorplan_macro_orient,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --fault macro-orient,^FAIL  macro .* is only mirrored)
	$(call expect_failure,floorplan_pad_side,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --fault pad-side,^FAIL  east side carries only its interfaces)
	$(call expect_failure,floorplan_utilization,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --fault utilization,^FAIL  utilization of the whole core)
	$(call expect_failure,floorplan_scan_balance,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --pads $(PAD_TABLE) --fault scan-balance,^FAIL  scan chains balanced)
	$(call expect_failure,floorplan_pad_table_side,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --pads $(PAD_TABLE) --fault pad-table-side,^FAIL  pad table side of every signal pad)
	$(call expect_failure,floorplan_pad_table_missing,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECK_ODB) --sized $(SCANNED_ODB) --pads $(CHECKS_OUT)/no_such_pads.csv,^FAIL  pad table read)
	$(call expect_failure,floorplan_missing,openroad -python -no_splash scripts/check_floorplan.py \
	    --placed $(CHECKS_OUT)/no_such.odb --sized $(SCANNED_ODB),^FAIL  no layout)

check-spares-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,spares_far_flop,openroad -python -no_splash scripts/check_spares.py --odb $(CHECK_ODB) \
	    --fault far-flop,^FAIL  every flop within)
	$(call expect_failure,spares_no_decap,openroad -python -no_splash scripts/check_spares.py --odb $(CHECK_ODB) \
	    --fault no-decap,^FAIL  decap in at least)
	$(call expect_failure,spares_missing,openroad -python -no_splash scripts/check_spares.py \
	    --odb $(CHECKS_OUT)/no_such.odb,^FAIL  no database)

check-tm2-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,tm2_close_line,python3 scripts/check_tm2.py --gds $(CHECK_GDS) --fault,^FAIL  TM2 wide-line space)
	$(call expect_failure,tm2_missing,python3 scripts/check_tm2.py --gds $(CHECKS_OUT)/no_such.gds,^FAIL  no layout)

check-ir-negative:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/check_ir.py --report tests/cases/ir/report_within.json > $(CHECKS_OUT)/check_ir_within.log \
	    || { echo "check_ir_within: FAIL, a drop within the limit failed"; exit 1; }
	@echo "check_ir_within: PASS"
	$(call expect_failure,check_ir_high,python3 scripts/check_ir.py --report tests/cases/ir/report_high.json,is over 2%)
	$(call expect_failure,check_ir_unmeasured,python3 scripts/check_ir.py \
	    --report tests/cases/ir/report_unmeasured.json,no figure ir_drop_pct)
	$(call expect_failure,check_ir_missing,python3 scripts/check_ir.py --report $(CHECKS_OUT)/no_such_report.json,no readable)
	$(call expect_failure,check_ir_error,python3 scripts/check_ir.py --report tests/cases/ir/report_within.json \
	    --fault ir-error,^MISS the sign-off ir check ended in error)

# a signal wire on TopMetal1 and a via up to it, each planted in a copy of the layout
check-top-layer-negative:
	@mkdir -p $(CHECKS_OUT)
	@for fault in wire via; do \
	    openroad -python -no_splash scripts/check_top_layer.py --odb $(CHECK_ODB) --plant $$fault \
	        --write $(CHECKS_OUT)/top_layer_$$fault.odb > $(CHECKS_OUT)/top_layer_plant_$$fault.log 2>&1 \
	        || { echo "top_layer_$$fault: FAIL, no copy with the planted $$fault"; exit 1; }; \
	done
	$(call expect_failure,top_layer_wire,openroad -python -no_splash scripts/check_top_layer.py \
	    --odb $(CHECKS_OUT)/top_layer_wire.odb,^FAIL  .*: TopMetal1 wire at)
	$(call expect_failure,top_layer_via,openroad -python -no_splash scripts/check_top_layer.py \
	    --odb $(CHECKS_OUT)/top_layer_via.odb,^FAIL  .*: via TopVia1)
	@rm -f $(CHECKS_OUT)/top_layer_wire.odb $(CHECKS_OUT)/top_layer_via.odb
	$(call expect_failure,top_layer_missing,openroad -python -no_splash scripts/check_top_layer.py \
	    --odb $(CHECKS_OUT)/no_such.odb,^FAIL  no layout)

# a clock-path limit that no tree meets, at one corner of the main mode; and a limit with no parasitics to time
check-clock-slew-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,clock_slew_over,python3 scripts/check_clock_slew.py --odb $(CHECK_ODB) $(CLOCK_SLEW_PARASITICS) \
	    --mode func=constraints/raintree_func.sdc \
	    --extra-sdc tests/cases/clock_slew/tight_limit.sdc --corner typ_1p20V_25C \
	    --out $(CHECKS_OUT)/clock_slew_negative,^FAIL  func typ_1p20V_25C: .* over the limit)
	$(call expect_failure,clock_slew_unmeasured,python3 scripts/check_clock_slew.py --odb $(CHECK_ODB) \
	    --spef-dir $(CHECKS_OUT)/no_such_parasitics \
	    --mode func=constraints/raintree_func.sdc \
	    --extra-sdc tests/cases/clock_slew/tight_limit.sdc --corner typ_1p20V_25C \
	    --out $(CHECKS_OUT)/clock_slew_unmeasured,not measured)

check-cells-negative:
	@mkdir -p $(CHECKS_OUT)
	$(call expect_failure,check_cells_unplaced,openroad -python -no_splash scripts/check_cells.py \
	    --odb $(SCANNED_ODB) --planned $(PLANNED_CELLS),cells are not placed)
	$(call expect_failure,check_cells_plan,openroad -python -no_splash scripts/check_cells.py --odb $(CHECK_ODB) \
	    --planned 1000,from the planned 1000)
	$(call expect_failure,check_cells_missing,openroad -python -no_splash scripts/check_cells.py \
	    --odb $(CHECKS_OUT)/no_such.odb,no placed layout)
