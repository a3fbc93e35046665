include flow/settings.mk
include scripts/checks.mk

RTL_FILES ?= $(wildcard rtl/*.sv) $(RTL_EXTRA)
OPENROAD   = openroad -no_init -no_splash -exit -threads $(THREADS)

export TOP FLOW_OUT THREADS RTL_FILES SLOW_LIBS FAST_LIBS TECH_LEF LEFS RC_TCL MACROS
export CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_PF DONT_USE SITE ROUTING_LAYERS
export UTILIZATION_PCT DIE_MAX_UM KEEPOUT_UM PAD_LENGTH_UM BONDPAD_UM SEALRING_UM RING_GAP_UM
export SCAN_CHAINS PLACE_DENSITY
export ABC_SCRIPT = flow/abc.script
export TMPDIR = /tmp

.DEFAULT_GOAL := place
.PHONY: synth floorplan place check picture picture-final early ci unit model bench clean-flow openroad model-test signoff

# flow stages, one checkpoint each
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/6_pdn.odb
place: $(FLOW_OUT)/7_place.odb

# A stage is remade when the content of its inputs changes, not their dates: each stage depends on
# a list of its inputs' SHA-256 sums, and the list is rewritten only when a sum differs. A clean
# checkout (every file dated now) and a warm build folder then remake the same stages.
STAMPS = $(FLOW_OUT)/.inputs
FLOW_COMMON = flow/settings.mk flow/load.tcl
inputs = $(STAMPS)/$(1).sha256
define stage_inputs
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
# Back-end stages list the settings that their scripts read instead of the settings file, so that a
# setting added for a later stage does not remake an earlier one. The thread count is left out.
define script_inputs
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); for name in $$$$(grep -oh 'env([A-Z_0-9]*)\|environ\["[A-Z_0-9]*"\]' $(filter %.tcl %.py,$(2)) | \
	    sed 's/.*[("]\([A-Z_0-9]*\)[)"].*/\1/' | sort -u | grep -vx 'THREADS\|FLOW_OUT'); do echo "$$$$name=$$$$(printenv $$$$name)"; done; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
.PHONY: FORCE
FORCE:

$(eval $(call stage_inputs,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.mk))
$(eval $(call stage_inputs,floorplan,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,pads,$(FLOW_OUT)/2_floorplan.odb flow/pads.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,macros,$(FLOW_OUT)/3_pads.odb flow/macros.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,scan,$(FLOW_OUT)/4_macros.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,pdn,$(FLOW_OUT)/5_scan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stage_inputs,place,$(FLOW_OUT)/6_pdn.odb flow/place.tcl $(wildcard constraints/*.sdc) $(FLOW_COMMON)))

$(FLOW_OUT)/1_synth.v: $(call inputs,synth)
	@mkdir -p $(FLOW_OUT)
	yosys -q -l $(FLOW_OUT)/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(FLOW_OUT)/synth_stat.txt | tail -2

$(FLOW_OUT)/2_floorplan.odb: $(call inputs,floorplan)
	$(OPENROAD) -log $(FLOW_OUT)/floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/3_pads.odb: $(call inputs,pads)
	$(OPENROAD) -log $(FLOW_OUT)/pads.log flow/pads.tcl

$(FLOW_OUT)/4_macros.odb: $(call inputs,macros)
	$(OPENROAD) -log $(FLOW_OUT)/macros.log flow/macros.tcl

$(FLOW_OUT)/5_scan.odb: $(call inputs,scan)
	$(OPENROAD) -log $(FLOW_OUT)/scan.log flow/scan.tcl

$(FLOW_OUT)/6_pdn.odb: $(call inputs,pdn)
	$(OPENROAD) -log $(FLOW_OUT)/pdn.log flow/pdn.tcl

$(FLOW_OUT)/7_place.odb: $(call inputs,place)
	$(OPENROAD) -log $(FLOW_OUT)/place.log flow/place.tcl

# floorplan and scan targets
check: $(FLOW_OUT)/7_place.odb
	openroad -python scripts/check_floorplan.py --settings flow/settings.mk --flow $(FLOW_OUT)

# picture of the placed layout for the run records
picture: $(FLOW_OUT)/7_place.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_picture.py -rd def=$(FLOW_OUT)/7_place.def \
	    -rd lefs="$(TECH_LEF) $(LEFS)" -rd out=runs/placement.png

# picture of the finished layout
picture-final: $(FLOW_OUT)/final.def scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_picture.py -rd def=$(FLOW_OUT)/final.def \
	    -rd lefs="$(TECH_LEF) $(LEFS)" -rd out=runs/layout.png

clean-flow:
	rm -rf $(FLOW_OUT)

# test fragments of the units, the protocol model and the testbench
UNIT_DIRS := $(notdir $(patsubst %/unit.mk,%,$(wildcard tests/unit/*/unit.mk)))
-include $(wildcard tests/unit/*/unit.mk)
-include model/murphi/model.mk
-include tests/bench/bench.mk
-include flow/backend.mk
-include flow/views.mk

unit: $(addprefix unit-,$(UNIT_DIRS))

# a session on the flow's settings, for a script of one's own
openroad:
	$(OPENROAD) $(SCRIPT)

# the checks of every landing: the locked limits, the design and its testbench, the flow through
# placement with its floorplan and scan targets, and the constraints of every mode
early: $(FLOW_OUT)/7_place.odb
	signoff run signoff/raintree.toml --early $(FLOW_OUT)/7_place.odb

model-test:
	python3 -m pytest -q tests/model

ci:
	signoff run signoff/raintree.toml --only lock,design,bench,coverage,mutants
	$(MAKE) model-test
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check

# the chip to its merged layout, the sign-off command's whole run, then the project's own checks;
# both parts run, and either one failing fails the target
SIGNOFF_ARGS ?= -j $(THREADS)
signoff: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final_lvs.v $(FLOW_OUT)/final.odb
	@status=0; signoff run signoff/raintree.toml $(SIGNOFF_ARGS) || status=1; $(MAKE) own-checks || status=1; exit $$status
