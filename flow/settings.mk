# kit
PDK_LIBS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_DIR   = $(PDK_LIBS)/sg13g2_stdcell/lib
SRAM_LIB_DIR   = $(PDK_LIBS)/sg13g2_sram/lib
IO_LIB_DIR     = $(PDK_LIBS)/sg13g2_io/lib
MACROS         = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

SLOW_LIBS = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach m,$(MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
FAST_LIBS = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach m,$(MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
TECH_LEF  = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
LEFS      = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(PDK_LIBS)/sg13g2_io/lef/sg13g2_io.lef \
            $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach m,$(MACROS),$(PDK_LIBS)/sg13g2_sram/lef/$(m).lef)
RC_TCL    = $(PLATFORM_DIR)/setRC.tcl

# run
THREADS ?= 4
TOP      = raintree_chip
FLOW_OUT = build/flow

# synthesis
CLOCK_PERIOD_PS = 9708
ABC_DRIVER      = sg13g2_buf_4
ABC_LOAD_PF     = 0.006
DONT_USE        = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp

# floorplan
UTILIZATION_PCT = 53
# outline frozen with the RTL: the sign-off goal holds the die to 8,962,600 um2
DIE_MAX_UM      = 2993.76
KEEPOUT_UM      = 350
SITE            = CoreSite
ROUTING_LAYERS  = Metal1-Metal5
PAD_LENGTH_UM   = 180
BONDPAD_UM      = 70
SEALRING_UM     = 70
RING_GAP_UM     = 45

# scan
SCAN_CHAINS       = 24

# placement
PLACE_DENSITY = 0.60
