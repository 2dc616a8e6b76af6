# Layout flow from the placed design to the GDS

# Clock trunk: a binary trunk from the clock pin to eight taps along the
# strip, and below each tap one stage of clock gates and buffers
export CLOCK_TAPS = 8
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_DRIVERS = 3
export CLOCK_GATE_STAGE = ICGx3_ASAP7_75t_L
export CLOCK_FREE_STAGE = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFER_PINS = A Y
export CLOCK_GATE_PATTERN = ICG*
export CLOCK_GATE_INPUT = CLK
export CLOCK_GATE_OUTPUT = GCLK
export CLOCK_GATE_CONTROLS = ENA SE
export CLOCK_GROUP_MIN_SINKS = 16
export CLOCK_GROUP_MAX_SINKS = 160
# A pad drives its stage's branch buffers, so the pads run from delay cells to strong buffers
export CLOCK_PAD_CELLS = HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_PAD_TOLERANCE = 6
export CLOCK_PAD_ROUNDS = 8
export CLOCK_MACRO_BUFFERS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
export CLOCK_MACRO_LEAD = 3
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN = 100
export CLOCK_BRANCH_FANOUT = 8
export CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_LEAF_BUFFERS = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Register-port clock tree
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 50
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
# Its nets get the tree builder's double spacing
export CTS_NDR = full
export CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_GATE_CELL = ICGx3_ASAP7_75t_L
export SRAM_GATE_ENABLE = ENA
export SRAM_CLOCK_PINS = clk rclk wclk

# Ports
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export TEST_PORTS = scan_en scan_mode

# Timing repair after the tree
export HOLD_MARGIN = 4
export SLEW_MARGIN = 20
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
export MIN_CLOCK_LAYER = M6
export ROUTE_ADJUSTMENT = 0.25

# Hold margin on the routed design, for timing in the chip
export ECO_HOLD_MARGIN = 12
export ECO_HOLD_ROUNDS = 3
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_SETUP_RESERVE = 60
# Endpoints that the run record lists as open below the hold margin
export ECO_HOLD_OPEN = runs/hold_open.txt

# Finishing
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_MAP_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route eco finish gds bumps

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/routed.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/placed.odb $(SDC_FILE) flow/cts.tcl flow/clock_trunk.tcl flow/corners.tcl flow/back.mk $(FLOW_COMMON)
	$(call run_stage,cts)

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/cts.odb $(SDC_FILE) flow/route.tcl flow/clock_trunk.tcl flow/corners.tcl flow/back.mk $(FLOW_COMMON)
	$(call run_stage,route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/routed.odb $(SDC_FILE) flow/eco_hold.tcl flow/eco.tcl $(ECO_HOLD_OPEN) flow/corners.tcl flow/back.mk $(FLOW_COMMON)
	$(call run_stage,eco_hold)
	$(call run_stage,eco)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb $(SDC_FILE) flow/finish.tcl flow/corners.tcl flow/back.mk $(FLOW_COMMON)
	$(call run_stage,finish)

# Merge the cell layouts into the routed design
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py flow/back.mk
	@echo "flow: gds started"
	FINAL_DEF=$(LAYOUT_DIR)/final.def FINAL_GDS=$@ $(PYTHON) flow/gds.py 2>&1 | tee $(LAYOUT_DIR)/gds.log
	@grep -q '^gds: wrote' $(LAYOUT_DIR)/gds.log

# Write the bump sites from the final straps into the sign-off configuration's [power] table
bumps: $(LAYOUT_DIR)/final.def flow/bumps.py
	$(PYTHON) flow/bumps.py $(LAYOUT_DIR)/final.def

# Draw the routed design
.PHONY: picture-routed
picture-routed: doc/layout_routed.png

doc/layout_routed.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(LAYOUT_DIR)/final.def PICTURE_ROUTES=1 $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

# Draw the clock trunk, its taps, the gate stages, the pads and the SRAM branches
.PHONY: picture-clock
picture-clock: doc/clock_trunk.png

doc/clock_trunk.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(LAYOUT_DIR)/final.def PICTURE_CLOCK=1 $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

# The ECO stage must stop when an endpoint is left below the hold margin and
# the record does not list it: here no delay cell is allowed at a 40 ps margin.
# It must also stop on an endpoint that only its first session, the fast corner
# timed alone, puts below the margin: here one listed endpoint is given -1 ps,
# at a margin of 0 ps that no endpoint misses with both corners loaded.
.PHONY: eco-hold-bad
ECO_BAD_DIR = $(LAYOUT_DIR)/bad_eco
ECO_ALONE_DIR = $(ECO_BAD_DIR)/alone

eco-hold-bad: $(LAYOUT_DIR)/routed.odb
	@rm -rf $(ECO_BAD_DIR)
	@mkdir -p $(ECO_ALONE_DIR)
	@ln -s $(abspath $(LAYOUT_DIR)/routed.odb) $(ECO_BAD_DIR)/routed.odb
	@echo "check: the ECO stage with no round of delay cells at a margin of 40 ps"
	@LAYOUT_DIR=$(ECO_BAD_DIR) ECO_HOLD_MARGIN=40 $(PNR_RUN) flow/eco_hold.tcl > $(ECO_BAD_DIR)/eco_hold.log 2>&1 \
	  || { echo "check: the first session failed"; exit 1; }
	@grep "^eco_hold: [1-9][0-9]* endpoints below 40 ps" $(ECO_BAD_DIR)/eco_hold.log
	@! LAYOUT_DIR=$(ECO_BAD_DIR) ECO_HOLD_ROUNDS=0 ECO_HOLD_MARGIN=40 $(PNR_RUN) flow/eco.tcl > $(ECO_BAD_DIR)/eco.log 2>&1 \
	  || { echo "check: endpoints left below the margin passed"; exit 1; }
	@grep -m 3 "below the margin and not listed as open" $(ECO_BAD_DIR)/eco.log
	@grep "are not listed as open" $(ECO_BAD_DIR)/eco.log
	@echo "check: the ECO stage at a margin of 0 ps with one endpoint of the first session's list at -1 ps"
	@ln -s $(abspath $(LAYOUT_DIR)/routed.odb) $(ECO_ALONE_DIR)/routed.odb
	@ln -s $(abspath $(ECO_BAD_DIR)/eco_routed.spef) $(ECO_ALONE_DIR)/eco_routed.spef
	@head -n 1 $(ECO_BAD_DIR)/eco_hold_ff.txt | awk 'NF == 2 { print $$1, -1.0 }' > $(ECO_ALONE_DIR)/eco_hold_ff.txt
	@grep -q -- " -1$$" $(ECO_ALONE_DIR)/eco_hold_ff.txt || { echo "check: the endpoint was not planted"; exit 1; }
	@! LAYOUT_DIR=$(ECO_ALONE_DIR) ECO_HOLD_ROUNDS=0 ECO_HOLD_MARGIN=0 $(PNR_RUN) flow/eco.tcl > $(ECO_ALONE_DIR)/eco.log 2>&1 \
	  || { echo "check: an endpoint below the margin at the fast corner timed alone passed"; exit 1; }
	@grep "^eco: 1 endpoints below 0 ps of hold at ff timed alone" $(ECO_ALONE_DIR)/eco.log
	@grep "^eco: 0 delay cells, 1 endpoints still below 0 ps" $(ECO_ALONE_DIR)/eco.log
	@grep -F "$$(awk '{ print $$1 }' $(ECO_ALONE_DIR)/eco_hold_ff.txt) below the margin and not listed as open, hold -1.0 ps" $(ECO_ALONE_DIR)/eco.log
	@echo "check: the endpoints left below the margin failed, as they must"
