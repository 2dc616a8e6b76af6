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
include eco/metal.mk

.PHONY: help synth synth-g3 eq eq-synth eq-placed early bench ci signoff signoff-1.1 signoff-1.2

help:
	@echo "targets: synth synth-g3 eq eq-synth eq-placed early bench ci signoff signoff-1.1 signoff-1.2 views views-check, those of the layout flow,"
	@echo "  base-check eco-src eco-synth eco-layout eco-gds eco-views eco-bench eco-lockstep eco-checks eco-picture eco-signoff for release 1.2,"
	@echo "  and metal-src metal-base-check metal-synth metal-leaves-plan metal-layout metal-gds metal-leaves metal-layers metal-views"
	@echo "  metal-bench metal-lockstep metal-lockstep-bad metal-checks metal-picture metal-signoff for release 1.3"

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

# Checks of every landing. Release 1.3's copy needs only its sources, so its
# bench, coverage, mutants and lockstep run in the background from the start.
METAL_CI_LOG := build/metal_ci.log
METAL_CI_STATUS := build/metal_ci.status

ci:
	@mkdir -p build
	@rm -f $(METAL_CI_STATUS)
	$(MAKE) metal-src
	@{ $(MAKE) metal-ci > $(METAL_CI_LOG) 2>&1; echo $$? > $(METAL_CI_STATUS); } & \
	  echo "== release 1.3's copy: bench, coverage, mutants and lockstep started in the background, log $(METAL_CI_LOG)"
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
	@echo "== waiting for release 1.3's copy"
	@while [ ! -f $(METAL_CI_STATUS) ]; do sleep 10; done
	@cat $(METAL_CI_LOG)
	@[ "$$(cat $(METAL_CI_STATUS))" = 0 ] || { echo "ci: release 1.3's copy failed"; exit 1; }
	@echo "== ci passed"

# Release 1.3 from a clean checkout: release 1.1 and release 1.2 rebuilt from
# the sources to their recorded checksums, release 1.2's workload power as the
# reference of the power split, and release 1.3's sign-off with its own
# checks, views and release bars. The release bars compare the figures with
# runs/signoff.csv, which a run of record has just rewritten.
signoff:
	$(MAKE) gds
	$(MAKE) base-check
	$(MAKE) eco-gds
	$(MAKE) metal-base-check
	$(MAKE) eco-src
	@echo "== release 1.2's workload power"
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(ECO_SIGNOFF_DIR)
	$(MAKE) metal-signoff
	@echo "== release 1.3 signed off on release 1.2 and 1.1 rebuilt to their checksums"

# Whole sign-off of release 1.1, with its own checks and hand-off views
signoff-1.1:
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

# Release 1.1 and then release 1.2, each signed off again with its own checks
# and views, and release 1.2's release bars
signoff-1.2:
	$(MAKE) signoff-1.1
	$(MAKE) eco-signoff
	@echo "== sign-off of release 1.1 and of release 1.2, its release bars, own checks and hand-off views passed"
