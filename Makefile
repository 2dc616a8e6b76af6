# chiniot-lse build

TOP := chiniot_lse
GRADE := chiniot_lse_fast
GENERATORS ?= 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(TOP).sdc
SIGNOFF_CONFIG := signoff/$(GRADE).toml

# Build folders
BUILD := build/$(TOP)
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR := $(BUILD)/eq
LAYOUT_DIR := $(BUILD)/layout
SIGNOFF_DIR := build/signoff
FULL_SIGNOFF_DIR := $(SIGNOFF_DIR)/full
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
include releases.mk

.PHONY: help synth synth-g3 eq eq-synth eq-placed early bench ci signoff

help:
	@echo "targets of the 1.25 GHz grade: synth synth-g3 eq eq-synth eq-placed early bench ci signoff views views-check,"
	@echo "  plant-bench plant-streams path-classes-routed drc-windows, and those of the layout flow and of the checks;"
	@echo "  earlier releases: release-1.0 release-1.1 release-1.2 release-1.3 release-2.0.1 release-2.1 signoff-1.3 fold-check fold-check-bad"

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
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/$(GRADE).early

# Testbench through sign-off
bench:
	@echo "== design, bench, coverage and mutant checks"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$(GRADE).bench

# Checks of every landing. The bench, coverage and mutants need only the
# sources, so they run in the background from the start.
BENCH_LOG := build/bench_ci.log
BENCH_STATUS := build/bench_ci.status

ci:
	@mkdir -p build
	@rm -f $(BENCH_STATUS)
	@{ $(MAKE) bench SIGNOFF_JOBS=4 > $(BENCH_LOG) 2>&1; echo $$? > $(BENCH_STATUS); } & \
	  echo "== lock, design, bench, coverage and mutants started in the background, log $(BENCH_LOG)"
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-spare
	$(MAKE) path-classes
	$(MAKE) scan-sim FINAL_NETLIST=$(PLACED_NETLIST)
	$(MAKE) xprop-sim
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) eco-hold-bad
	$(MAKE) check-targets
	$(MAKE) scan-sim
	$(MAKE) views
	$(MAKE) views-check
	$(MAKE) lockstep-ci
	@echo "== waiting for the bench"
	@while [ ! -f $(BENCH_STATUS) ]; do sleep 10; done
	@cat $(BENCH_LOG)
	@[ "$$(cat $(BENCH_STATUS))" = 0 ] || { echo "ci: the bench checks failed"; exit 1; }
	@echo "== ci passed"

# The 1.25 GHz grade from a clean checkout: layout, whole sign-off, own
# checks, hand-off views and release bars. The release bars compare the
# figures with runs/signoff.csv, which a run of record has just rewritten.
signoff:
	$(MAKE) gds
	$(MAKE) path-classes
	$(MAKE) path-classes-routed
	$(MAKE) path-classes-routed-bad
	$(MAKE) eco-hold-bad
	$(MAKE) plant-bench
	$(MAKE) plant-bench-bad
	$(MAKE) plant-streams
	@echo "== whole sign-off run of the 1.25 GHz grade"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FULL_SIGNOFF_DIR)
	$(MAKE) check-floorplan
	$(MAKE) check-targets SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) check-targets-bad SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) port-hold SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) port-hold-bad SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) scan-sim
	$(MAKE) scan-sim-bad
	$(MAKE) xprop-sim
	$(MAKE) xprop-sim-bad
	$(MAKE) slvt-hold SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) slvt-hold-bad SPEF_DIR=$(FULL_SIGNOFF_DIR)/parasitics
	$(MAKE) power-split POWER_TABLE=$(FULL_SIGNOFF_DIR)/power/instances.tsv
	$(MAKE) power-split-bad
	$(MAKE) views
	$(MAKE) views-check
	$(MAKE) views-check-bad
	$(MAKE) picture-routed
	@echo "== release bars of the 1.25 GHz grade"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/$(GRADE).release
	@echo "== the 1.25 GHz grade signed off with its own checks, views and release bars"

# The grade beside release 1.3: hand-off views and the workload power split,
# with release 1.3's tree signed off here first (make signoff-1.3). Each split
# takes its own grade's fixed SRAM power.
RELEASE13_BUILD := $(RELEASE_DIR)/1.3/build
RELEASE13_VIEWS := $(RELEASE13_BUILD)/chiniot_lse_metal/views
RELEASE13_POWER := $(RELEASE13_BUILD)/signoff/metal_full/power/instances.tsv

.PHONY: compare-1.3
compare-1.3:
	@for file in $(RELEASE13_VIEWS)/$(DESIGN_NAME).lef $(RELEASE13_POWER); do \
	  test -f $$file || { echo "compare-1.3: $$file is missing; run make signoff-1.3 first"; exit 1; }; \
	done
	$(MAKE) views-compare OLD_VIEWS=$(RELEASE13_VIEWS) NEW_VIEWS=$(VIEWS_DIR) OLD_RELEASE=1.3 NEW_RELEASE=2.0
	@echo "== workload power of release 1.3, with 1.5 mW for each SRAM"
	$(MAKE) power-split POWER_TABLE=$(RELEASE13_POWER) SRAM_FIXED_MW=1.5
	@echo "== workload power of the 1.25 GHz grade"
	$(MAKE) power-split POWER_TABLE=$(FULL_SIGNOFF_DIR)/power/instances.tsv
