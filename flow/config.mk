# Layout settings by stage

export DESIGN_NAME = chiniot_lse
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Technology, cells and macros
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_CELLS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(m).lef)
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLATFORM_TCL = $(PLATFORM_DIR)/liberty_suppressions.tcl

# Slow corner for every stage of this flow
LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
export LIB_FILES = $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                   $(foreach m,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# Repairs in this flow use RVT and LVT, and leave SLVT to the later stages
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_ASAP7_75t_SL

# Floorplan: the outline fixed at RTL freeze, a strip of four to one whose core
# held the measured cells and macros at 52%; the margin is eight rows
export DIE_AREA = 0 0 433.728 111.780
export CORE_AREA = 2.16 2.16 431.568 109.620
export COLOR_SLICES = 3
export MACRO_BAND_HEIGHT = 88
export MACRO_HALO = 2
export MACRO_STACK_GAP = 4
export BACK_TO_BACK_GAP = 4
export MACRO_Y_GRID = 2.16
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export TAP_LIMIT = 30

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_PITCH = 0.48
export PIN_WIDTH = 0.024
export PIN_LENGTH = 0.6

# Power grid
export PDN_RAIL_LAYERS = M1 M2
export PDN_RAIL_WIDTH = 0.018
export PDN_STRAP_LAYERS = M8 M9
export PDN_STRAP_WIDTH = 1.6
export PDN_M9_PITCH = 6
export PDN_M8_CORRIDORS = 0.25 0.75
export PDN_M8_SPACING = 1.0
export PDN_CORRIDOR_CLEARANCE = 1.2
export PDN_STACK_COLUMNS = 2
export PDN_STACK_CUT_PITCH = 0.114
export PDN_MACRO_M5_WIDTH = 0.216
export PDN_MACRO_M5_PITCH = 1.8
export PDN_MACRO_M5_OFFSET = 0.9
export PDN_MACRO_M6_WIDTH = 0.544
export PDN_MACRO_M6_PITCH = 4.8
export PDN_MACRO_M6_OFFSET = 1.2
export PDN_MACRO_STACK_CUTS = 5

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export REGISTER_PORT_WIDTH = 20
export COMMON_ZONE_WIDTH = 80
export TIMING_REWEIGHT_OVERFLOW = 0.3 0.2 0.1
export SETUP_WNS_TARGET = -47

# Spare cells: clusters of 5 um bins, every register within SPARE_REACH um of
# a cluster's center
export SPARE_RADIUS = 26
export SPARE_BIN = 5
export SPARE_REACH = 30
export SPARE_FREE_AREA = 12

# Scan
export SCAN_CHAINS = 8
export SCAN_BALANCE_PCT = 10
export SCAN_EXCLUDE = u_rst_core.* u_rst_reg.* u_rst_core_reg.*
export SCAN_NO_CHAIN_END = *u_sync_*.stage*
export SCAN_TAIL_CLOCK = reg_clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_MUX_CELL = AO22x1_ASAP7_75t_R
export SCAN_MUX_INVERTER = INVx1_ASAP7_75t_R
export SCAN_COLUMN_WIDTH = 10

# Picture
export PICTURE_WIDTH = 1200
