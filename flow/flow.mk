# Layout flow through placement

include flow/config.mk

# The place-and-route program takes OpenROAD's command line. OpenROAD itself
# runs the check and draws the picture, from the DEF files.
PNR ?= openroad
OPENROAD ?= openroad
FLOW_THREADS ?= 4

export LAYOUT_DIR ?= build/$(DESIGN_NAME)/layout
export NETLIST ?= build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/$(DESIGN_NAME).sdc
export FLOW_THREADS

PNR_RUN = $(PNR) -no_init -no_splash -exit
FLOW_COMMON = flow/config.mk flow/flow.mk flow/setup.tcl

.PHONY: floorplan pdn global-place place check-floorplan check-floorplan-bad picture

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
global-place: $(LAYOUT_DIR)/gpl.odb
place: $(LAYOUT_DIR)/placed.odb

# Run a stage, keep its log, and time it
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	{ $(PNR_RUN) flow/$(1).tcl 2>&1; echo $$? > $(LAYOUT_DIR)/$(1).status; } | tee $(LAYOUT_DIR)/$(1).log; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/$(1).log; \
	exit $$(cat $(LAYOUT_DIR)/$(1).status)
endef

$(LAYOUT_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(LAYOUT_DIR)/gpl.odb: $(LAYOUT_DIR)/pdn.odb $(SDC_FILE) flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,global_place)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/gpl.odb $(SDC_FILE) flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
	$(call run_stage,place)

# Hold the placed design and the settings to the floorplan and scan targets
CHECK_RUN = $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl

check-floorplan: $(LAYOUT_DIR)/placed.odb
	FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(LAYOUT_DIR)/placed.def $(CHECK_RUN)

# The check must fail on a flipped macro, on a moved pin, on a flop with a clear
# cut from its scan multiplexer and on a wrong setting, and the floorplan must
# stop where the cells overfill the core
BAD_DIR = $(LAYOUT_DIR)/bad

check-floorplan-bad: $(LAYOUT_DIR)/placed.odb
	@mkdir -p $(BAD_DIR)
	@echo "check: flipping the green cluster list"
	@sed '/g_color\\\[1\\\]\.u_slice\.u_cluster_list\.u_ram /s/) N + HALO/) FN + HALO/' \
	  $(LAYOUT_DIR)/placed.def > $(BAD_DIR)/flipped.def
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/flipped.def $(CHECK_RUN) > $(BAD_DIR)/flipped.log 2>&1 \
	  || { echo "check: a flipped macro passed"; exit 1; }
	@grep "check: FAIL" $(BAD_DIR)/flipped.log
	@echo "check: moving the clock pin to the south edge"
	@sed '/^ *- clk + NET clk /,/;/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 300 )/' \
	  $(LAYOUT_DIR)/placed.def > $(BAD_DIR)/moved.def
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/moved.def $(CHECK_RUN) > $(BAD_DIR)/moved.log 2>&1 \
	  || { echo "check: a moved pin passed"; exit 1; }
	@grep "check: FAIL" $(BAD_DIR)/moved.log
	@echo "check: cutting the luminance port's ready flop from its scan multiplexer"
	@sed '/^ *- scan_mux_[0-9]*_out /s/( u_lum\.ready[^ ]* D ) //' \
	  $(LAYOUT_DIR)/placed.def > $(BAD_DIR)/unmuxed.def
	@! cmp -s $(LAYOUT_DIR)/placed.def $(BAD_DIR)/unmuxed.def || { echo "check: no scan multiplexer feeds u_lum.ready"; exit 1; }
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/unmuxed.def $(CHECK_RUN) > $(BAD_DIR)/unmuxed.log 2>&1 \
	  || { echo "check: a flop cut from its scan multiplexer passed"; exit 1; }
	@grep "check: FAIL scan chains" $(BAD_DIR)/unmuxed.log
	@echo "check: routing signals up to M9"
	@! MAX_ROUTING_LAYER=M9 FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(LAYOUT_DIR)/placed.def $(CHECK_RUN) > $(BAD_DIR)/layer.log 2>&1 \
	  || { echo "check: a signal layer of M9 passed"; exit 1; }
	@grep "check: FAIL" $(BAD_DIR)/layer.log
	@echo "check: a floorplan whose cells overfill the fixed core at the placement density"
	@! LAYOUT_DIR=$(BAD_DIR)/fit PLACE_DENSITY=0.30 $(PNR_RUN) flow/floorplan.tcl > $(BAD_DIR)/fit.log 2>&1 \
	  || { echo "check: an overfilled core passed"; exit 1; }
	@grep "do not fit the fixed core" $(BAD_DIR)/fit.log
	@echo "check: every broken input failed, as it must"

# Draw the placed floorplan
picture: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(LAYOUT_DIR)/placed.def $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

# Run a script with the flow's settings, such as a report on a saved stage
.PHONY: flow-script
flow-script:
	$(PNR_RUN) $(SCRIPT)
