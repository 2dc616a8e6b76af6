# Release 1.2: a functional ECO and spare cells on release 1.1's routed layout

ECO_NAME := chiniot_lse_eco
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/clusters_lost.patch
ECO_NETLIST_PATCH := eco/status_lost.tcl
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CHECKS_DIR := build/checks_eco
ECO_SIGNOFF_DIR := $(SIGNOFF_DIR)/eco_full
ECO_COPY_FILES := rtl tb model design.json

# Release 1.1's final DEF, as its release run recorded it
BASE_DEF_SHA256 := 93b2388b60ce8f3ab68208c0b7e1c65e1f7fc78eaedf1a509ef72fa3cae232c4

# Spare clusters: every register within SPARE_REACH um of a cluster's center
export SPARE_RADIUS = 26
export SPARE_BIN = 5
export SPARE_REACH = 30
export SPARE_FREE_AREA = 12

# New cells stay off the rows under other nets' M2 wires, and move away from
# any rule violation that a routing round leaves within ECO_AVOID_REACH um
export ECO_CLEAR_LAYERS = M2
export ECO_AVOID_REACH = 1.5
ECO_ROUNDS = 6

.PHONY: base-check eco-src eco-synth eco-layout eco-gds eco-views eco-bench eco-lockstep eco-lockstep-bad eco-checks eco-ci eco-signoff

# Stop unless the base rebuilt to release 1.1's layout
BASE_STAMP := $(ECO_DIR)/base.sha256

base-check: $(BASE_STAMP)

$(BASE_STAMP): $(LAYOUT_DIR)/final.def eco/eco.mk
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "base-check: $< has sha256 $$sum, not release 1.1's $(BASE_DEF_SHA256)"; exit 1; \
	fi; \
	echo "$$sum" > $@; \
	echo "base-check: $< is release 1.1's layout ($$sum)"

# Copy the sources and apply the change
eco-src: $(ECO_DIR)/design.json

$(ECO_SRC)/.patched: $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.py tb/models/*.sv model/*.py)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY_FILES) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/.patched eco/design_copy.py
	python3 eco/design_copy.py $(ECO_SRC) $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)

# Synthesize the patched RTL, which the equivalence check compares with the ECO's netlist
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# Patch the routed layout, add spare cells, and route the new nets
ECO_STAGE_ENV = LAYOUT_DIR=$(ECO_LAYOUT) BASE_LAYOUT_DIR=$(LAYOUT_DIR) ECO_PATCH=$(ECO_NETLIST_PATCH)

eco-layout: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/eco.odb: $(BASE_STAMP) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.rpt eco/layout.tcl eco/route.tcl eco/splice.py eco/check.tcl \
                       $(ECO_NETLIST_PATCH) eco/eco.mk $(FLOW_COMMON)
	@mkdir -p $(ECO_LAYOUT)
	@rm -f $(ECO_LAYOUT)/eco_avoid.txt $(ECO_LAYOUT)/eco_reroute.txt $@
	@start=$$(date +%s); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco: round $$round"; \
	  { $(ECO_STAGE_ENV) $(PNR_RUN) eco/layout.tcl 2>&1; echo $$? > $(ECO_LAYOUT)/eco.status; } > $(ECO_LAYOUT)/eco_$$round.log; \
	  grep -E '^eco:|^\[ERROR|^Error' $(ECO_LAYOUT)/eco_$$round.log; \
	  [ "$$(cat $(ECO_LAYOUT)/eco.status)" = 0 ] || exit 1; \
	  { $(ECO_STAGE_ENV) $(PNR_RUN) eco/route.tcl 2>&1; echo $$? > $(ECO_LAYOUT)/eco.status; } > $(ECO_LAYOUT)/eco_route_$$round.log; \
	  grep -E '^eco route:|^\[ERROR|^Error' $(ECO_LAYOUT)/eco_route_$$round.log; \
	  [ "$$(cat $(ECO_LAYOUT)/eco.status)" = 0 ] || exit 1; \
	  python3 eco/splice.py $(ECO_LAYOUT)/eco_open.def $(ECO_LAYOUT)/eco_scratch.def $(ECO_LAYOUT)/eco_nets.txt $(ECO_LAYOUT)/eco_routed.def || exit 1; \
	  { $(ECO_STAGE_ENV) $(PNR_RUN) eco/check.tcl 2>&1; echo $$? > $(ECO_LAYOUT)/eco.status; } > $(ECO_LAYOUT)/eco_check_$$round.log; \
	  grep -E '^eco check:|^eco: [a-z_]* setup|^\[ERROR|^Error' $(ECO_LAYOUT)/eco_check_$$round.log; \
	  status=$$(cat $(ECO_LAYOUT)/eco.status); \
	  [ "$$status" = 0 ] && break; \
	  [ "$$status" = 3 ] || exit 1; \
	done; \
	test -f $@ || { echo "eco: rule violations remain after $(ECO_ROUNDS) rounds"; exit 1; }; \
	echo "eco: layout took $$(( $$(date +%s) - start )) s"

# Fill, write and extract the patched layout with the flow's finishing script
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco.odb flow/finish.tcl flow/corners.tcl
	@echo "eco: finish started"
	@{ LAYOUT_DIR=$(ECO_LAYOUT) $(PNR_RUN) flow/finish.tcl 2>&1; echo $$? > $(ECO_LAYOUT)/finish.status; } > $(ECO_LAYOUT)/finish.log
	@grep -E '^finish:' $(ECO_LAYOUT)/finish.log
	@exit $$(cat $(ECO_LAYOUT)/finish.status)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb ;

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py
	FINAL_DEF=$(ECO_LAYOUT)/final.def FINAL_GDS=$@ $(PYTHON) flow/gds.py 2>&1 | tee $(ECO_LAYOUT)/gds.log
	@grep -q '^gds: wrote' $(ECO_LAYOUT)/gds.log

# Hand-off views of release 1.2, and their changes from release 1.1's
ECO_LAYOUT_FILES = $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.gds
ECO_AS_BUILT = LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS_DIR) $(foreach file,$(ECO_LAYOUT_FILES),-o $(file))

# The layout's files are given as old, so that make does not try to rebuild
# them with the base flow's rules, and the views are built anew every time.
eco-views: $(ECO_LAYOUT)/final.gds
	rm -rf $(ECO_VIEWS_DIR)
	$(MAKE) views views-check views-check-bad $(ECO_AS_BUILT)
	$(MAKE) views
	$(MAKE) views-compare OLD_VIEWS=$(VIEWS_DIR) NEW_VIEWS=$(ECO_VIEWS_DIR) OLD_RELEASE=1.1 NEW_RELEASE=1.2

# The ECO's bench on the patched copy
eco-bench: $(ECO_DIR)/design.json
	@echo "== design and bench of the patched copy"
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_DIR)/$(ECO_NAME).bench

# Every bench run on the patched copy beside release 1.1's RTL, and the
# comparison's own test with a difference planted in a STATUS read
ECO_LOCKSTEP = python3 $(ECO_SRC)/tb/lockstep.py --base . --jobs 4
ECO_PLANTS = status-bit1 replaced

ECO_PLANT_TARGETS := $(addprefix eco-lockstep-bad-,$(ECO_PLANTS))
.PHONY: $(ECO_PLANT_TARGETS)

eco-lockstep: $(ECO_DIR)/design.json
	$(ECO_LOCKSTEP) --out $(ECO_DIR)/lockstep/clean

eco-lockstep-bad: $(ECO_PLANT_TARGETS)
	@echo "eco-lockstep-bad: every planted difference failed, as it must"

# A static pattern, because make finds no pattern rule for a phony target
$(ECO_PLANT_TARGETS): eco-lockstep-bad-%: $(ECO_DIR)/design.json
	@echo "== lockstep with a planted difference: $*"
	@$(ECO_LOCKSTEP) --plant $* --out $(ECO_DIR)/lockstep/$* > $(ECO_DIR)/lockstep_$*.log 2>&1; status=$$?; \
	if [ $$status != 1 ]; then \
	  tail -n 5 $(ECO_DIR)/lockstep_$*.log; \
	  echo "eco-lockstep-bad: the planted $* difference gave exit $$status, not 1 for a difference"; exit 1; \
	fi
	@grep -E '^lockstep: [0-9]+ runs, .* [1-9][0-9]* output, .*FAIL$$' $(ECO_DIR)/lockstep_$*.log \
	  || { echo "eco-lockstep-bad: the planted $* difference left no output difference"; exit 1; }

# The project's own checks on the patched layout
ECO_CHECK_SETTINGS = LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_CHECKS_DIR) SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
  SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.rpt RTL_FILES="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO_SYNTH_DIR)/chiniot_lse.v \
  $(foreach file,$(ECO_LAYOUT_FILES),-o $(file))

eco-checks: $(ECO_LAYOUT)/final.gds
	FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(ECO_LAYOUT)/final.def $(CHECK_RUN)
	$(MAKE) check-targets port-hold port-hold-bad scan-sim xprop-sim $(ECO_CHECK_SETTINGS)
	$(MAKE) power-split POWER_TABLE=$(ECO_SIGNOFF_DIR)/power/instances.tsv POWER_REFERENCE=1.1=$(SIGNOFF_DIR)/full/power/instances.tsv

# Checks of every landing on the ECO: the patched copy's bench and the lockstep comparison
eco-ci: $(ECO_DIR)/design.json
	$(MAKE) -j 4 --output-sync=target eco-bench eco-lockstep eco-lockstep-bad

# Whole sign-off of the ECO, its own checks, views and release bars
eco-signoff: $(ECO_LAYOUT)/final.gds
	$(MAKE) eco-synth
	@echo "== whole sign-off run of the ECO"
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)
	$(MAKE) eco-checks
	$(MAKE) eco-views
	$(MAKE) eco-lockstep
	$(MAKE) eco-lockstep-bad
	$(MAKE) eco-picture
	@echo "== release bars of the ECO"
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/eco_release

# Picture of the ECO with the spare clusters and the change's cells marked
.PHONY: eco-picture
eco-picture: doc/layout_eco.png

doc/layout_eco.png: $(ECO_LAYOUT)/final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(ECO_LAYOUT)/final.def ECO_CELLS=$(ECO_LAYOUT)/eco_cells.txt \
	  $(OPENROAD) -no_init -no_splash -gui -exit eco/picture.tcl
