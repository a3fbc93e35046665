# clock tree
FLOW_SDC             ?= constraints/raintree_func.sdc
CTS_CLUSTER_SIZE      = 8
CTS_CLUSTER_DIAMETER  = 100
CTS_BUF_DISTANCE      = 200
CTS_BUFFERS           = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER       = sg13g2_buf_16
CTS_FANOUT_BUFFER     = sg13g2_buf_8
CTS_MACRO_OFFSET_NS   = 0.55
CTS_MACRO_BUFFER      = sg13g2_buf_8
CTS_MACRO_DELAY       = sg13g2_buf_1
CTS_MACRO_REACH_UM    = 300
CTS_MACRO_WINDOW_NS   = 0.025
MACRO_DELAY_SIZES     = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
MACRO_TAP_SIZES       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
MACRO_DRIVE_SIZES     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# a clock sink farther than this from its driver gets a buffer of its own beside it
CTS_SINK_REACH_UM     = 400
CTS_BALANCE_CELL      = sg13g2_buf_2
CTS_BALANCE_STEP_NS   = 0.12
CTS_BALANCE_MIN_SINKS = 100
CTS_BALANCE_ROUNDS    = 4

# The last timing rounds read the libraries that sign-off reads: the platform's cell views, and its
# memory views where it has them. On the full pass's layout and sign-off's own parasitics they gave
# sign-off's -0.884 ns exactly, where the kit's cell views gave -1.150 ns.
# The platform's memory views give one output pin's limit as a quoted value in farads ("6.4e-14"), which
# the resizer reads as 0 pF and stops on (RSZ-0169), so the flow reads run-time copies in picofarads.
TIMING_LIB_DIR = $(FLOW_OUT)/lib
timing_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(IO_LIB_DIR)/sg13g2_io_$(2).lib \
    $(foreach m,$(MACROS),$(if $(wildcard $(PLATFORM_DIR)/lib/$(m)_$(3).lib),$(TIMING_LIB_DIR)/$(m)_$(3).lib,$(SRAM_LIB_DIR)/$(m)_$(3).lib))
TIMING_SLOW_LIBS = $(call timing_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
TIMING_FAST_LIBS = $(call timing_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
TIMING_TYP_LIBS  = $(call timing_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)

$(TIMING_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(TIMING_LIB_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r'max_capacitance(\s*):\s*\"([0-9.eE+-]+)\"', lambda m: 'max_capacitance%s: %g' % (m.group(1), float(m.group(2)) * 1e12), text), end='')" $< > $@

# scan mode: delay chains after the test input pads, then hold repair
SCAN_SDC              = constraints/raintree_scan.sdc
SCAN_DELAY_CELL       = sg13g2_dlygate4sd3_1
SCAN_TEST_INPUTS      = rst_n scan_en up_adc_d* dn_adc_d* spi_sck spi_cs_n spi_mosi

# timing repair
SETUP_MARGIN_NS       = 0.05
# sign-off reads max RC on the routed wires, 0.3 to 0.5 ns worse than the global route's estimate
ROUTE_SETUP_MARGIN_NS = 0.3
ECO_SETUP_MARGIN_NS   = 0.1
SETUP_REPAIR_TNS_PCT ?= 100
HOLD_MARGIN_NS        = 0.03
# drives a net that the last round finds over a limit, where its driver has no larger size
ECO_DRIVE_BUFFER      = sg13g2_buf_8
# memory input slew the drive round allows at the slow corner, 9% under the macros' own 0.595 ns
ECO_MACRO_SLEW_NS     = 0.54
# register clock-pin slew the drive round allows at the slow corner, under sign-off's 150 ps at typical
ECO_CLOCK_SLEW_NS     = 0.15
MAX_UTILIZATION_PCT   = 70
SLEW_MARGIN_PCT       = 20
CAP_MARGIN_PCT        = 20

# routing
ROUTE_LAYERS          = Metal2-Metal5
CLOCK_LAYERS          = Metal2-Metal5
GRT_ADJUSTMENTS      ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_ITERATIONS        = 30
ANTENNA_CELL          = sg13g2_antennanp
# sign-off's antenna ratios ran up to 1.5 times the router's own on two nets, so the router's repair
# aims at half the limit
ANTENNA_MARGIN_PCT    = 50

# spare cells and decap
SPARE_CELLS           = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbpq_1
SPARE_TIE             = sg13g2_tielo
SPARE_PITCH_UM        = 200
SPARE_REACH_UM        = 150
DECAP_CELLS           = sg13g2_decap_8 sg13g2_decap_4
FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES             = $(PLATFORM_DIR)/rcx_patterns.rules
RCX_KIT_RULES         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_CUT_OHMS          = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# sign-off scales capacitance alone: 1.12 at the slow corner, 0.88 at the fast one (its SPEF units)
RCX_SLOW_FACTORS      = 1.00 1.12
RCX_FAST_FACTORS      = 1.00 0.88

# fill and layout
KLAYOUT_TECH          = $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP             = $(PLATFORM_DIR)/sg13g2.map
GDS_FILES             = $(PDK_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PDK_LIBS)/sg13g2_io/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(MACROS),$(PDK_LIBS)/sg13g2_sram/gds/$(m).gds)
KIT_SCRIPTS           = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

export CTS_BALANCE_CELL CTS_BALANCE_STEP_NS CTS_BALANCE_MIN_SINKS CTS_BALANCE_ROUNDS
export CTS_FANOUT_BUFFER FLOW_SDC CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER
export CTS_SINK_REACH_UM CTS_MACRO_WINDOW_NS SCAN_SDC SCAN_DELAY_CELL SCAN_TEST_INPUTS
export CTS_MACRO_OFFSET_NS CTS_MACRO_BUFFER CTS_MACRO_DELAY CTS_MACRO_REACH_UM SETUP_MARGIN_NS SETUP_REPAIR_TNS_PCT HOLD_MARGIN_NS MAX_UTILIZATION_PCT
export ROUTE_LAYERS CLOCK_LAYERS GRT_ADJUSTMENTS GRT_ITERATIONS ANTENNA_CELL
export SPARE_CELLS SPARE_TIE SPARE_PITCH_UM SPARE_REACH_UM DECAP_CELLS FILL_CELLS RCX_RULES
export ECO_DRIVE_BUFFER ECO_MACRO_SLEW_NS ECO_CLOCK_SLEW_NS TIMING_SLOW_LIBS TIMING_FAST_LIBS ANTENNA_MARGIN_PCT MACRO_DELAY_SIZES MACRO_TAP_SIZES MACRO_DRIVE_SIZES ROUTE_SETUP_MARGIN_NS ECO_SETUP_MARGIN_NS SLEW_MARGIN_PCT CAP_MARGIN_PCT RCX_KIT_RULES RCX_CUT_OHMS RCX_SLOW_FACTORS RCX_FAST_FACTORS
export KLAYOUT_TECH LAYER_MAP GDS_FILES KIT_SCRIPTS FAST_LIBS

.PHONY: cts groute route eco spares decap gds lvsnet backend-checks

cts: $(FLOW_OUT)/8_cts.odb
groute: $(FLOW_OUT)/9_groute.odb
route: $(FLOW_OUT)/10_route.odb
spares: $(FLOW_OUT)/11_spares.odb
decap: $(FLOW_OUT)/12_decap.odb
eco: $(FLOW_OUT)/13_final.odb
gds: $(FLOW_OUT)/final.gds
lvsnet: $(FLOW_OUT)/final_lvs.v

BACK_COMMON = flow/load.tcl $(wildcard constraints/*.sdc)
$(eval $(call script_inputs,cts,$(FLOW_OUT)/7_place.odb flow/cts.tcl flow/clock_tools.tcl flow/repair.tcl $(BACK_COMMON)))
$(eval $(call script_inputs,cts_scan,$(FLOW_OUT)/8_cts_tree.odb flow/cts_scan.tcl flow/clock_tools.tcl $(BACK_COMMON)))
$(eval $(call script_inputs,groute,$(FLOW_OUT)/8_cts.odb flow/groute.tcl flow/clock_tools.tcl flow/repair.tcl $(BACK_COMMON)))
$(eval $(call script_inputs,route,$(FLOW_OUT)/9_groute.odb flow/droute.tcl $(BACK_COMMON)))
$(eval $(call script_inputs,spares,$(FLOW_OUT)/10_route.odb flow/spares.tcl flow/decap.tcl $(BACK_COMMON)))
$(eval $(call script_inputs,decap,$(FLOW_OUT)/11_spares.odb flow/decap.tcl $(BACK_COMMON)))
TIMING_COPIES = $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SLOW_LIBS) $(TIMING_FAST_LIBS))
$(eval $(call script_inputs,eco,$(FLOW_OUT)/12_decap.odb flow/eco.tcl flow/decap.tcl flow/repair.tcl $(TIMING_COPIES) $(BACK_COMMON)))
$(eval $(call script_inputs,drive,$(FLOW_OUT)/13_eco.odb flow/eco_drive.tcl flow/eco_tools.tcl flow/decap.tcl flow/clock_tools.tcl $(TIMING_COPIES) $(BACK_COMMON)))
$(eval $(call script_inputs,size,$(FLOW_OUT)/13_drive.odb flow/eco_size.tcl flow/decap.tcl $(TIMING_COPIES) $(BACK_COMMON)))
$(eval $(call script_inputs,scan_round,$(FLOW_OUT)/13_sized.odb flow/eco_scan.tcl flow/hold_tools.tcl flow/decap.tcl flow/clock_tools.tcl $(TIMING_COPIES) $(BACK_COMMON)))
$(eval $(call script_inputs,final,$(FLOW_OUT)/13_scan.odb flow/eco_setup.tcl flow/eco_tools.tcl flow/hold_tools.tcl flow/eco_report.tcl flow/decap.tcl $(TIMING_COPIES) $(BACK_COMMON)))
$(eval $(call script_inputs,sealring,$(FLOW_OUT)/final.def flow/sealring.py))
$(eval $(call script_inputs,gds,$(FLOW_OUT)/final.def $(FLOW_OUT)/sealring.gds flow/gds.py flow/fill.py flow/backend.mk))

$(FLOW_OUT)/8_cts_tree.odb: $(call inputs,cts)
	$(OPENROAD) -log $(FLOW_OUT)/cts.log flow/cts.tcl

$(FLOW_OUT)/8_cts.odb: $(call inputs,cts_scan)
	$(OPENROAD) -log $(FLOW_OUT)/cts_scan.log flow/cts_scan.tcl

$(FLOW_OUT)/9_groute.odb: $(call inputs,groute)
	$(OPENROAD) -log $(FLOW_OUT)/groute.log flow/groute.tcl

$(FLOW_OUT)/10_route.odb: $(call inputs,route)
	$(OPENROAD) -log $(FLOW_OUT)/droute.log flow/droute.tcl

$(FLOW_OUT)/11_spares.odb: $(call inputs,spares)
	$(OPENROAD) -log $(FLOW_OUT)/spares.log flow/spares.tcl

$(FLOW_OUT)/12_decap.odb: $(call inputs,decap)
	$(OPENROAD) -log $(FLOW_OUT)/decap.log flow/decap.tcl

# last timing fixes on the extracted layout: a mission-mode round, a round for the drivers over a slew or
# capacitance limit, a resizing round with hold repair on their routed wires, a scan-mode hold round, and
# a mission-mode resizing round on the scan round's wires, which also writes the DEF for the stream and
# the LVS netlist
$(FLOW_OUT)/13_eco.odb: $(call inputs,eco)
	$(OPENROAD) -log $(FLOW_OUT)/eco.log flow/eco.tcl

$(FLOW_OUT)/13_drive.odb: $(call inputs,drive)
	$(OPENROAD) -log $(FLOW_OUT)/eco_drive.log flow/eco_drive.tcl

$(FLOW_OUT)/13_sized.odb: $(call inputs,size)
	$(OPENROAD) -log $(FLOW_OUT)/eco_size.log flow/eco_size.tcl

$(FLOW_OUT)/13_scan.odb: $(call inputs,scan_round)
	$(OPENROAD) -log $(FLOW_OUT)/eco_scan.log flow/eco_scan.tcl

$(FLOW_OUT)/13_final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final_lvs.v &: $(call inputs,final)
	$(OPENROAD) -log $(FLOW_OUT)/eco_setup.log flow/eco_setup.tcl
	$(OPENROAD) -log $(FLOW_OUT)/eco_report.log flow/eco_report.tcl

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/13_final.odb
	cp $< $@

# layout: cells, wires, seal ring and fill in one stream
$(FLOW_OUT)/sealring.gds: $(call inputs,sealring)
	python3 flow/sealring.py --def $(FLOW_OUT)/final.def --output $@

$(FLOW_OUT)/final.gds: $(call inputs,gds)
	klayout -b -r flow/gds.py -rd def_file=$(FLOW_OUT)/final.def -rd seal=$(FLOW_OUT)/sealring.gds -rd output=$(FLOW_OUT)/unfilled.gds
	klayout -b -r flow/fill.py -rd input=$(FLOW_OUT)/unfilled.gds -rd output=$@

# spare reach, decap share and TopMetal2 spacing
backend-checks: $(FLOW_OUT)/final.gds
	openroad -python -no_splash -exit scripts/check_spares.py --odb $(FLOW_OUT)/13_final.odb --reach $(SPARE_REACH_UM)
	python3 scripts/check_tm2.py --gds $(FLOW_OUT)/final.gds
