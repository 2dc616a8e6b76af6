# Release 1.3: a change in metal alone on release 1.2's layout, made from its spare cells

METAL_NAME := chiniot_lse_metal
METAL_DIR := build/$(METAL_NAME)
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/lost_mask.patch
METAL_CONFIG := signoff/$(METAL_NAME).toml
METAL_SIGNOFF_DIR := $(SIGNOFF_DIR)/metal_full
METAL_NETLIST_PATCH := eco/lost_mask.tcl
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_ROUNDS = 4

# Release 1.2's final DEF, as its release run recorded it
ECO_DEF_SHA256 := 71ecfb68d34268f7f381cf851d674956817d54775d1a92e3c64c7229caf6419e

# Clock-pin slew limit at TT, from the specification's clock targets
export CLOCK_SLEW_LIMIT_PS = 60

.PHONY: metal-src metal-bench metal-base-check metal-synth metal-leaves-plan metal-layout metal-gds metal-leaves

# Copy release 1.2's patched sources and apply the second change
metal-src: $(METAL_DIR)/design.json

$(METAL_SRC)/.patched: $(ECO_SRC)/.patched $(METAL_PATCH)
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPY_FILES)) $(METAL_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $(METAL_PATCH)
	@touch $@

$(METAL_DIR)/design.json: $(METAL_SRC)/.patched eco/design_copy.py
	python3 eco/design_copy.py $(METAL_SRC) $@

# Design, bench, coverage and mutants of the twice-patched copy
metal-bench: $(METAL_DIR)/design.json
	@echo "== design, bench, coverage and mutants of the twice-patched copy"
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$(METAL_NAME).bench

# Stop unless release 1.2 rebuilt to its recorded layout
METAL_BASE_STAMP := $(METAL_DIR)/base.sha256

metal-base-check: $(METAL_BASE_STAMP)

$(METAL_BASE_STAMP): $(ECO_LAYOUT)/final.def
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_DEF_SHA256)" ]; then \
	  echo "metal-base-check: $< has sha256 $$sum, not release 1.2's $(ECO_DEF_SHA256)"; exit 1; \
	fi; \
	echo "$$sum" > $@; \
	echo "metal-base-check: $< is release 1.2's layout ($$sum)"

# Synthesize the twice-patched RTL, which the equivalence check compares with the layout's netlist
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DIR)/design.json"))["files"]))' 2>/dev/null)

metal-synth: $(METAL_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR)

# Each mask flop's clock leaf, and its added load against the slew headroom, before routing
METAL_STAGE_ENV = LAYOUT_DIR=$(METAL_LAYOUT) BASE_LAYOUT_DIR=$(ECO_LAYOUT) METAL_PATCH=$(METAL_NETLIST_PATCH)

metal-leaves-plan: $(METAL_LAYOUT)/leaves_plan.log

$(METAL_LAYOUT)/leaves_plan.log: $(METAL_BASE_STAMP) $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef eco/metal_leaves.tcl eco/metal_patch.tcl \
                                 $(METAL_NETLIST_PATCH) $(FLOW_COMMON)
	@mkdir -p $(METAL_LAYOUT)
	@{ LEAF_STAGE=plan $(METAL_STAGE_ENV) $(PNR_RUN) eco/metal_leaves.tcl 2>&1; echo $$? > $@.status; } > $@.tmp
	@grep -E '^metal leaves|^leaf|^clknet|^\[ERROR|^Error' $@.tmp
	@[ "$$(cat $@.status)" = 0 ] && mv $@.tmp $@

# Connect the spares, route the touched nets around every other net's wires,
# splice them in and check; nets beside a marker are routed again next round
metal-layout: $(METAL_LAYOUT)/final.odb

$(METAL_LAYOUT)/eco.odb: $(METAL_LAYOUT)/leaves_plan.log $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/scan_chains.rpt \
                         eco/metal_layout.tcl eco/metal_patch.tcl eco/metal_check.tcl eco/route.tcl eco/splice.py $(METAL_NETLIST_PATCH) $(FLOW_COMMON)
	@rm -f $(METAL_LAYOUT)/eco_reroute.txt $@
	@start=$$(date +%s); \
	for round in $$(seq 1 $(METAL_ROUNDS)); do \
	  echo "metal: round $$round"; \
	  { $(METAL_STAGE_ENV) $(PNR_RUN) eco/metal_layout.tcl 2>&1; echo $$? > $(METAL_LAYOUT)/eco.status; } > $(METAL_LAYOUT)/eco_$$round.log; \
	  grep -E '^metal:|^\[ERROR|^Error' $(METAL_LAYOUT)/eco_$$round.log; \
	  [ "$$(cat $(METAL_LAYOUT)/eco.status)" = 0 ] || exit 1; \
	  { $(METAL_STAGE_ENV) $(PNR_RUN) eco/route.tcl 2>&1; echo $$? > $(METAL_LAYOUT)/eco.status; } > $(METAL_LAYOUT)/eco_route_$$round.log; \
	  grep -E '^eco route:|^\[ERROR|^Error' $(METAL_LAYOUT)/eco_route_$$round.log; \
	  [ "$$(cat $(METAL_LAYOUT)/eco.status)" = 0 ] || exit 1; \
	  python3 eco/splice.py $(METAL_LAYOUT)/eco_open.def $(METAL_LAYOUT)/eco_scratch.def $(METAL_LAYOUT)/eco_nets.txt $(METAL_LAYOUT)/eco_routed.def || exit 1; \
	  { $(METAL_STAGE_ENV) $(PNR_RUN) eco/metal_check.tcl 2>&1; echo $$? > $(METAL_LAYOUT)/eco.status; } > $(METAL_LAYOUT)/eco_check_$$round.log; \
	  grep -E '^metal check:|^metal: [a-z_]* setup|^\[ERROR|^Error' $(METAL_LAYOUT)/eco_check_$$round.log; \
	  status=$$(cat $(METAL_LAYOUT)/eco.status); \
	  [ "$$status" = 0 ] && break; \
	  [ "$$status" = 3 ] || exit 1; \
	done; \
	test -f $@ || { echo "metal: rule violations remain after $(METAL_ROUNDS) rounds"; exit 1; }; \
	echo "metal: layout took $$(( $$(date +%s) - start )) s"

# Write and extract with the flow's finishing script; the fill is release 1.2's
$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/eco.odb flow/finish.tcl flow/corners.tcl
	@echo "metal: finish started"
	@{ LAYOUT_DIR=$(METAL_LAYOUT) $(PNR_RUN) flow/finish.tcl 2>&1; echo $$? > $(METAL_LAYOUT)/finish.status; } > $(METAL_LAYOUT)/finish.log
	@grep -E '^finish:' $(METAL_LAYOUT)/finish.log
	@exit $$(cat $(METAL_LAYOUT)/finish.status)

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef: $(METAL_LAYOUT)/final.odb ;

metal-gds: $(METAL_LAYOUT)/final.gds

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py
	FINAL_DEF=$(METAL_LAYOUT)/final.def FINAL_GDS=$@ $(PYTHON) flow/gds.py 2>&1 | tee $(METAL_LAYOUT)/gds.log
	@grep -q '^gds: wrote' $(METAL_LAYOUT)/gds.log

# The mask flops' leaves on the routed layout, at TT
metal-leaves: $(METAL_LAYOUT)/final.odb
	LEAF_STAGE=routed $(METAL_STAGE_ENV) $(PNR_RUN) eco/metal_leaves.tcl 2>&1 | tee $(METAL_LAYOUT)/leaves_routed.log \
	  | grep -E '^metal leaves|^leaf|^clknet|^\[ERROR|^Error'
	@grep -q '^metal leaves: PASS' $(METAL_LAYOUT)/leaves_routed.log

# Every bench run on the twice-patched copy beside release 1.2's patched copy,
# and the comparison's own test with planted differences in release 1.2's copy
METAL_LOCKSTEP_DIR := $(METAL_DIR)/lockstep
METAL_LOCKSTEP = python3 $(METAL_SRC)/tb/lockstep.py --base $(ECO_SRC) --jobs 4
METAL_PLANTS = control-bit1 status-bit2 replaced-mask lost-late lost-blind

METAL_PLANT_TARGETS := $(addprefix metal-lockstep-bad-,$(METAL_PLANTS))
.PHONY: metal-lockstep metal-lockstep-bad $(METAL_PLANT_TARGETS)

metal-lockstep: $(METAL_DIR)/design.json $(ECO_DIR)/design.json
	$(METAL_LOCKSTEP) --out $(METAL_LOCKSTEP_DIR)/clean

metal-lockstep-bad: $(METAL_PLANT_TARGETS)
	@echo "metal-lockstep-bad: every planted difference failed, as it must"

# A static pattern, because make finds no pattern rule for a phony target
$(METAL_PLANT_TARGETS): metal-lockstep-bad-%: $(METAL_DIR)/design.json $(ECO_DIR)/design.json
	@echo "== lockstep against release 1.2 with a planted difference: $*"
	@mkdir -p $(METAL_LOCKSTEP_DIR)
	@$(METAL_LOCKSTEP) --plant $* --out $(METAL_LOCKSTEP_DIR)/$* > $(METAL_LOCKSTEP_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status != 1 ]; then \
	  tail -n 5 $(METAL_LOCKSTEP_DIR)/$*.log; \
	  echo "metal-lockstep-bad: the planted $* difference gave exit $$status, not 1 for a difference"; exit 1; \
	fi
	@grep -E '^lockstep: [0-9]+ runs, .* [1-9][0-9]* output, .*FAIL$$' $(METAL_LOCKSTEP_DIR)/$*.log \
	  || { echo "metal-lockstep-bad: the planted $* difference left no output difference"; exit 1; }

# The wires and vias that the change added or took away, by layer
metal-layers: $(METAL_LAYOUT)/final.def eco/metal_layers.py
	python3 eco/metal_layers.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/final.def | tee $(METAL_LAYOUT)/layers.txt

# The comparison must fail on a moved supply strap and on a missing layout
metal-layers-bad: $(METAL_LAYOUT)/final.def eco/metal_layers.py
	@mkdir -p $(METAL_LAYOUT)/bad
	@awk '/^SPECIALNETS/ { inside = 1 } inside && !done && /ROUTED M6/ { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
	  $(METAL_LAYOUT)/final.def > $(METAL_LAYOUT)/bad/strap.def
	@! python3 eco/metal_layers.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/bad/strap.def > $(METAL_LAYOUT)/bad/strap.log 2>&1 \
	  || { echo "metal-layers-bad: a moved strap passed"; exit 1; }
	@grep "FAIL, the power grid changed" $(METAL_LAYOUT)/bad/strap.log
	@! python3 eco/metal_layers.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/bad/missing.def > $(METAL_LAYOUT)/bad/missing.log 2>&1 \
	  || { echo "metal-layers-bad: a missing layout passed"; exit 1; }
	@grep "metal layers: .*No such file" $(METAL_LAYOUT)/bad/missing.log
	@echo "metal-layers-bad: the moved strap and the missing layout failed, as they must"

# Hand-off views of release 1.3, and their changes from release 1.2's
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_LAYOUT_FILES = $(METAL_LAYOUT)/final.odb $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef $(METAL_LAYOUT)/final.gds
METAL_AS_BUILT = LAYOUT_DIR=$(METAL_LAYOUT) VIEWS_DIR=$(METAL_VIEWS_DIR) $(foreach file,$(METAL_LAYOUT_FILES),-o $(file))

metal-views: $(METAL_LAYOUT)/final.gds
	rm -rf $(METAL_VIEWS_DIR)
	$(MAKE) views views-check views-check-bad $(METAL_AS_BUILT)
	$(MAKE) views $(ECO_AS_BUILT)
	$(MAKE) views-compare OLD_VIEWS=$(ECO_VIEWS_DIR) NEW_VIEWS=$(METAL_VIEWS_DIR) OLD_RELEASE=1.2 NEW_RELEASE=1.3

# The project's own checks on the layout of release 1.3
METAL_CHECKS_DIR := build/checks_metal
METAL_CHECK_SETTINGS = LAYOUT_DIR=$(METAL_LAYOUT) CHECKS_DIR=$(METAL_CHECKS_DIR) SPEF_DIR=$(METAL_SIGNOFF_DIR)/parasitics \
  SCAN_REPORT=$(METAL_LAYOUT)/scan_chains.rpt RTL_FILES="$(METAL_RTL_FILES)" XPROP_NETLIST=$(METAL_SYNTH_DIR)/chiniot_lse.v \
  $(foreach file,$(METAL_LAYOUT_FILES),-o $(file))

.PHONY: metal-layers metal-layers-bad metal-views metal-checks metal-picture metal-signoff metal-ci
metal-checks: $(METAL_LAYOUT)/final.gds
	FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(METAL_LAYOUT)/final.def $(CHECK_RUN)
	$(MAKE) check-targets check-targets-bad port-hold port-hold-bad scan-sim scan-sim-bad xprop-sim $(METAL_CHECK_SETTINGS)
	$(MAKE) metal-leaves metal-layers metal-layers-bad metal-windows-bad
	$(MAKE) power-split POWER_TABLE=$(METAL_SIGNOFF_DIR)/power/instances.tsv POWER_REFERENCE=1.2=$(ECO_SIGNOFF_DIR)/power/instances.tsv

# Picture of release 1.3: used spares and the change's wires apart from the unused clusters
metal-picture: doc/layout_metal.png

doc/layout_metal.png: $(METAL_LAYOUT)/final.def eco/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(METAL_LAYOUT)/final.def USED_SPARES=$(METAL_LAYOUT)/used_spares.txt \
	  CHANGED_NETS=$(METAL_LAYOUT)/eco_nets.txt $(OPENROAD) -no_init -no_splash -gui -exit eco/metal_picture.tcl

# Checks of every landing on release 1.3's sources: the twice-patched copy's
# bench, coverage and mutants, and the lockstep comparison with release 1.2
metal-ci: $(METAL_DIR)/design.json
	$(MAKE) -j 2 --output-sync=target metal-bench metal-lockstep metal-lockstep-bad SIGNOFF_JOBS=4

# Whole sign-off of release 1.3, its own checks, views and release bars
metal-signoff: $(METAL_LAYOUT)/final.gds
	$(MAKE) metal-synth
	@echo "== whole sign-off run of release 1.3"
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_DIR)
	$(MAKE) metal-checks
	$(MAKE) metal-views
	$(MAKE) metal-lockstep
	$(MAKE) metal-lockstep-bad
	$(MAKE) metal-picture
	@echo "== release bars of release 1.3"
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/metal_release

# Further draws of sign-off's DRC windows beside the release run, at other
# seeds, and the windows that hold the change's new wires with the draws that
# checked each. A whole run at another seed would also draw other mutants.
METAL_DRC_SEEDS = 1 2 3 4 5
METAL_DRC_DRAWS = $(addprefix $(SIGNOFF_DIR)/metal_drc_,$(METAL_DRC_SEEDS))

.PHONY: metal-drc-draws metal-windows metal-windows-bad
metal-drc-draws: $(METAL_LAYOUT)/final.gds
	@for seed in $(METAL_DRC_SEEDS); do \
	  echo "== DRC draw at seed $$seed"; \
	  signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$seed --out $(SIGNOFF_DIR)/metal_drc_$$seed | tail -n 3 || exit 1; \
	done

metal-windows: $(METAL_LAYOUT)/final.def eco/metal_windows.py
	PYTHON_EXE=$(PYTHON) python3 eco/metal_windows.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/final.def default=$(METAL_SIGNOFF_DIR)/drc \
	  $(foreach seed,$(METAL_DRC_SEEDS),$(seed)=$(SIGNOFF_DIR)/metal_drc_$(seed)/drc) | tee $(METAL_LAYOUT)/windows.txt

# The window list must fail on a draw folder without windows
metal-windows-bad: $(METAL_LAYOUT)/final.def eco/metal_windows.py
	@rm -rf $(METAL_LAYOUT)/bad/no_windows
	@mkdir -p $(METAL_LAYOUT)/bad/no_windows
	@! PYTHON_EXE=$(PYTHON) python3 eco/metal_windows.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/final.def \
	  empty=$(METAL_LAYOUT)/bad/no_windows > $(METAL_LAYOUT)/bad/no_windows.log 2>&1 \
	  || { echo "metal-windows-bad: a draw without windows passed"; exit 1; }
	@grep "metal windows: .*no windows" $(METAL_LAYOUT)/bad/no_windows.log
	@echo "metal-windows-bad: the draw without windows failed, as it must"
