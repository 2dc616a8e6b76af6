# chiniot-lse build

TOP := chiniot_lse
GENERATORS ?= 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(TOP).sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Build folders
BUILD := build/$(TOP)
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR := $(BUILD)/eq
LAYOUT_DIR := $(BUILD)/layout
SIGNOFF_DIR := build/signoff
# Cores for a sign-off run, and its flags (--record for a run of record)
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/views.mk
include checks/checks.mk
include eco/eco.mk

.PHONY: help synth synth-g3 eq eq-synth eq-placed early bench ci signoff

help:
	@echo "targets: synth synth-g3 eq eq-synth eq-placed early bench ci signoff views views-check, those of the layout flow, and base-check eco-src eco-synth eco-layout eco-gds eco-views eco-bench eco-lockstep eco-checks eco-picture eco-signoff for release 1.2"

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

synth-g3:
	$(MAKE) synth GENERATORS=3 SYNTH_DIR=$(BUILD)/synth-g3

# Equivalence with the RTL
eq: eq-synth eq-placed

eq-synth: $(EQ_DIR)/synth/pass

eq-placed: $(EQ_DIR)/placed/pass

# Placed design
# The placement stage writes its DEF and netlist beside its database.
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/placed.odb ;

# Early sign-off of the placed design
early: $(PLACED_DEF)
	@echo "== early sign-off of $(PLACED_DEF)"
	@test -f $(PLACED_DEF) || { echo "early: $(PLACED_DEF) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/$(TOP).early

# Testbench through sign-off
bench:
	@echo "== design, bench, coverage and mutant checks"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$(TOP).bench

# Checks of every landing
ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-spare
	$(MAKE) scan-sim FINAL_NETLIST=$(PLACED_NETLIST)
	$(MAKE) xprop-sim
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) check-targets
	$(MAKE) scan-sim
	$(MAKE) views
	$(MAKE) views-check
	$(MAKE) base-check
	$(MAKE) eco-ci
	@echo "== ci passed"

# Whole sign-off of release 1.1 from the sources to the GDS, which must rebuild
# to its recorded checksum, with the project's own checks and the hand-off
# views; then the ECO of release 1.2 on that layout, with its own sign-off,
# checks and views and the release bars. The release bars compare the figures
# with runs/signoff.csv, which a run of record has just rewritten.
signoff:
	$(MAKE) gds
	$(MAKE) base-check
	@echo "== whole sign-off run"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) check-floorplan
	$(MAKE) check-targets SPEF_DIR=$(SIGNOFF_DIR)/full/parasitics
	$(MAKE) port-hold SPEF_DIR=$(SIGNOFF_DIR)/full/parasitics
	$(MAKE) port-hold-bad SPEF_DIR=$(SIGNOFF_DIR)/full/parasitics
	$(MAKE) scan-sim
	$(MAKE) xprop-sim
	$(MAKE) views
	$(MAKE) views-check
	$(MAKE) views-check-bad
	$(MAKE) eco-signoff
	@echo "== sign-off of release 1.1 and of the ECO, the ECO's release bars, own checks and hand-off views passed"
