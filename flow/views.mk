# hand-off views of the final layout
VIEWS_OUT      ?= build/views
VIEWS_ODB      ?= $(FLOW_OUT)/final.odb
VIEWS_DEF      ?= $(FLOW_OUT)/final.def
VIEWS_GDS      ?= $(FLOW_OUT)/final.gds
VIEWS_LVS      ?= $(FLOW_OUT)/final_lvs.v
VIEWS_ESTIMATE ?= 0
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_MODES     = func scan bist
VIEWS_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# the libraries that sign-off reads at each corner
TYP_LIBS = $(TIMING_TYP_LIBS)
VIEWS_LIBS_slow_1p08V_125C  = $(TIMING_SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C    = $(TIMING_TYP_LIBS)
VIEWS_LIBS_fast_1p32V_m40C  = $(TIMING_FAST_LIBS)

# resistance and capacitance factors of each corner: the flow's max RC at the slow corner and min RC at the fast one
VIEWS_RC_slow_1p08V_125C = $(RCX_SLOW_FACTORS)
VIEWS_RC_typ_1p20V_25C   = 1.00 1.00
VIEWS_RC_fast_1p32V_m40C = $(RCX_FAST_FACTORS)

export VIEWS_OUT VIEWS_ODB VIEWS_ESTIMATE RCX_RULES RCX_CUT_OHMS

VIEWS = $(addprefix $(VIEWS_OUT)/,raintree_chip.gds raintree_chip_lvs.v raintree_chip.def raintree_chip.lef raintree_chip.v \
        $(foreach corner,$(VIEWS_CORNERS),raintree_chip_$(corner).lib raintree_chip_$(corner).spef) \
        $(foreach mode,$(VIEWS_MODES),raintree_$(mode).sdc))
VIEWS_READ = $(addprefix $(VIEWS_WORK)/,layout.read gds.read $(addsuffix .read,$(VIEWS_CORNERS) $(VIEWS_MODES)))

.PHONY: views pad-table

views: $(VIEWS) $(VIEWS_READ)
	@echo "views: $(words $(VIEWS)) views in $(VIEWS_OUT), each read back"

# The flow's outputs are made by its own rules where they are missing, and the views depend on a list of
# their sums, which is rewritten only when one of them changes.
VIEWS_INPUTS = $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_LVS)
$(VIEWS_WORK)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	@mkdir -p $(VIEWS_WORK)
	@for file in $(VIEWS_INPUTS); do test -f $$file || { echo "views: FAIL no $$file, the final layout is not built"; exit 1; }; done
	@sha256sum $(VIEWS_INPUTS) > $@.new; if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# A session writes its log, and its own lines and errors are printed; a failing one stops the target with a message.
views_session = $(2) > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; grep -E '^(views:|Error|\[ERROR)' $(VIEWS_WORK)/$(1).log; \
    if [ $$status -ne 0 ]; then echo "views: FAIL $(3) (status $$status, see $(VIEWS_WORK)/$(1).log)"; exit 1; fi

# copies of the flow's own layout and LVS netlist
$(VIEWS_OUT)/raintree_chip.gds: $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/raintree_chip_lvs.v: $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_LVS) $@

$(VIEWS_OUT)/raintree_chip.def: $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_DEF) $@

# abstract and power-aware netlist, written before any extraction touches the database
$(VIEWS_OUT)/raintree_chip.lef $(VIEWS_OUT)/raintree_chip.v &: $(VIEWS_WORK)/inputs.sha256 flow/views_layout.tcl
	@$(call views_session,layout,$(OPENROAD) flow/views_layout.tcl,the abstract and the netlist are not written)

# timing models leave the board's driving cell out, since write_timing_model counts it into every input arc
$(VIEWS_WORK)/raintree_func_model.sdc: constraints/raintree_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@
	@if grep -n set_driving_cell $@; then echo "views: FAIL a driving cell is left in $@"; rm -f $@; exit 1; fi

$(VIEWS_OUT)/raintree_%.sdc: constraints/raintree_%.sdc
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

# one session for each corner: parasitics, then the timing model; OpenSTA reads both back with the netlist
define views_corner
$(VIEWS_OUT)/raintree_chip_$(1).lib $(VIEWS_OUT)/raintree_chip_$(1).spef &: $(VIEWS_WORK)/inputs.sha256 \
        $(VIEWS_WORK)/raintree_func_model.sdc flow/views.tcl $(filter $(TIMING_LIB_DIR)/%,$(VIEWS_LIBS_$(1)))
	@$$(call views_session,$(1),VIEWS_CORNER=$(1) VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_RC_FACTORS="$(VIEWS_RC_$(1))" \
	    VIEWS_SDC=$(VIEWS_WORK)/raintree_func_model.sdc $(OPENROAD) flow/views.tcl,the $(1) parasitics or timing model are not written)

$(VIEWS_WORK)/$(1).read: $(VIEWS_OUT)/raintree_chip_$(1).lib $(VIEWS_OUT)/raintree_chip_$(1).spef $(VIEWS_OUT)/raintree_chip.v \
        flow/views_sta.tcl
	@$$(call views_session,$(1)_read,VIEWS_CORNER=$(1) VIEWS_LIBS="$(VIEWS_LIBS_$(1))" \
	    sta -no_init -no_splash -exit flow/views_sta.tcl,the $(1) timing model or parasitics do not load)
	@touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# each mode's constraints on the LVS netlist at the typical corner
$(VIEWS_WORK)/%.read: $(VIEWS_OUT)/raintree_%.sdc $(VIEWS_OUT)/raintree_chip_lvs.v flow/views_sdc.tcl
	@$(call views_session,$*_read,VIEWS_MODE=$* VIEWS_LIBS="$(TYP_LIBS)" \
	    sta -no_init -no_splash -exit flow/views_sdc.tcl,the $* constraints or the LVS netlist do not load)
	@touch $@

$(VIEWS_WORK)/layout.read: $(VIEWS_OUT)/raintree_chip.lef $(VIEWS_OUT)/raintree_chip.def flow/views_read.tcl
	@$(call views_session,layout_read,$(OPENROAD) flow/views_read.tcl,the abstract or the DEF does not load)
	@touch $@

$(VIEWS_WORK)/gds.read: $(VIEWS_OUT)/raintree_chip.gds $(VIEWS_OUT)/raintree_chip.def flow/views_gds.py
	@$(call views_session,gds_read,python3 flow/views_gds.py --gds $< --def $(VIEWS_OUT)/raintree_chip.def,the GDS does not load)
	@touch $@

# pad order and bonding table from the final DEF
PAD_DEF ?= $(FLOW_OUT)/final.def
pad-table:
	python3 scripts/pad_table.py --def $(PAD_DEF) --lef $(filter %_io.lef %bondpad_70x70.lef,$(LEFS)) \
	    --csv doc/pads.csv --rst doc/pads.rst
