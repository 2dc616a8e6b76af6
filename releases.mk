# Earlier releases

# Each release is built from its own tree, taken out of the repository's
# history into build/releases. The tree carries its own RTL, constraints, flow,
# limits and sign-off configurations, and build/ holds no lock beside it.
RELEASE_DIR := build/releases
RELEASES := 1.0 1.1 1.2 1.3 2.0.1 2.1

RELEASE_COMMIT_1.0 := 35b8f8d00fba7c3ee3fd89efad5d249404766eb7
RELEASE_COMMIT_1.1 := 60afe34b59f8d630d235e077a37fb4fa4e6ee4fc
RELEASE_COMMIT_1.2 := 8d8614e2b63ddf19bfe5a65721d1c4c380e8acc1
# Release 1.3's tree is the last commit of the 1.0625 GHz grade. Its layout
# sources are those of the release commit 33073f8; the commits after it added
# the run record and the per-flop lines of the clock report.
RELEASE_COMMIT_1.3 := 114b3fccb4926e0442436d3a265a82658919c835
# Release 2.0.1 has release 2.0's layout, byte for byte
RELEASE_COMMIT_2.0.1 := 13b23993d97d6d5e976d2458771d4f6be1c374fa
RELEASE_COMMIT_2.1 := 087c4730a4e58f9fbf7cdbd285a666e4e8d811df

# Goal, final DEF and its recorded sha256 in each tree
RELEASE_GOAL_1.0 := gds
RELEASE_GOAL_1.1 := gds
RELEASE_GOAL_1.2 := eco-gds
RELEASE_GOAL_1.3 := metal-gds
RELEASE_GOAL_2.0.1 := gds
RELEASE_GOAL_2.1 := gds
RELEASE_DEF_1.0 := build/chiniot_lse/layout/final.def
RELEASE_DEF_1.1 := build/chiniot_lse/layout/final.def
RELEASE_DEF_1.2 := build/chiniot_lse_eco/layout/final.def
RELEASE_DEF_1.3 := build/chiniot_lse_metal/layout/final.def
RELEASE_DEF_2.0.1 := build/chiniot_lse/layout/final.def
RELEASE_DEF_2.1 := build/chiniot_lse/layout/final.def
RELEASE_SHA256_1.0 := 95c520180e52399039e0488f189ce70d92de55e6544fd325d7f2012437f50ff5
RELEASE_SHA256_1.1 := 93b2388b60ce8f3ab68208c0b7e1c65e1f7fc78eaedf1a509ef72fa3cae232c4
RELEASE_SHA256_1.2 := 71ecfb68d34268f7f381cf851d674956817d54775d1a92e3c64c7229caf6419e
RELEASE_SHA256_1.3 := f0995ec2b9ab1030a13348318c7607da2bebd335e1d5a97522aa6800bbe229e5
RELEASE_SHA256_2.0.1 := b00c8c1ea31286553b6b8ccf97bcd2425ed2244f5a63b38181cefd60f7b3ab98
RELEASE_SHA256_2.1 := 244dfb533da21eef2076b01e0026f8bacd4c5140e695ce004e786f4fc8412a24

# Run make in a release tree with a clean environment, so that no setting of
# this grade reaches it
release_make = env -i HOME="$$HOME" PATH="$$PATH" LANG=C.UTF-8 PYTHON_EXE="$$PYTHON_EXE" PDK_ROOT="$$PDK_ROOT" \
  make -C $(RELEASE_DIR)/$(1)

.PHONY: $(addprefix release-,$(RELEASES)) signoff-1.3 fold-check fold-check-bad

# Take files of a commit out of the history into a folder, or stop with a
# message in a checkout without that history
# $(call take_tree,LABEL,COMMIT,FOLDER,PATHS)
define take_tree
@git cat-file -e $(2)^{commit} 2>/dev/null || { \
  echo "$(1): commit $(2) is not in this checkout's history;"; \
  echo "$(1): clone the repository with its whole history"; exit 1; }
@rm -rf $(3)
@mkdir -p $(3)
git archive $(2) $(4) | tar -x -C $(3)
@touch $(3)/.tree
endef

# Take a release's tree out of the history
$(RELEASE_DIR)/%/.tree:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no such release, choose one of $(RELEASES)"; exit 1; }
	$(call take_tree,release $*,$(RELEASE_COMMIT_$*),$(RELEASE_DIR)/$*)

# Stop unless a release tree's final DEF has its recorded checksum
# $(call release_sum,RELEASE)
define release_sum
sum=$$(sha256sum $(RELEASE_DIR)/$(1)/$(RELEASE_DEF_$(1)) | cut -d' ' -f1); \
if [ "$$sum" != "$(RELEASE_SHA256_$(1))" ]; then \
  echo "release $(1): final DEF sha256 $$sum, not the recorded $(RELEASE_SHA256_$(1))"; exit 1; \
fi; \
echo "release $(1): final DEF sha256 $$sum, as recorded"
endef

# Rebuild one release to its GDS and its recorded checksum
$(addprefix release-,$(RELEASES)): release-%: $(RELEASE_DIR)/%/.tree
	@echo "== release $* from commit $(RELEASE_COMMIT_$*) in $(RELEASE_DIR)/$*"
	$(call release_make,$*) $(RELEASE_GOAL_$*)
	@$(call release_sum,$*)

# Rebuild releases 1.1, 1.2 and 1.3 and sign release 1.3 off with its own
# checks, views and release bars, against its own recorded figures
signoff-1.3: $(RELEASE_DIR)/1.3/.tree
	@echo "== release 1.3 from commit $(RELEASE_COMMIT_1.3) in $(RELEASE_DIR)/1.3"
	$(call release_make,1.3) signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS)
	@$(call release_sum,1.3)
	@echo "== release 1.3 rebuilt and signed off"

# The folded sources against release 1.3's patched copy, byte for byte. This
# holds at the commit that folded both changes in, and no longer once the RTL
# changes for timing, so it stays out of CI.
FOLD_DIR := build/fold
FOLD_TREE ?= .
FOLD_COPY := $(RELEASE_DIR)/1.3/build/chiniot_lse_metal/src
FOLD_FOLDERS := rtl model tb

# $(call fold_compare,TREE)
define fold_compare
files=$$(cd $(FOLD_COPY) && find $(FOLD_FOLDERS) -type f | sort); \
ours=$$(cd $(1) && find $(FOLD_FOLDERS) -type f | sort); \
[ "$$files" = "$$ours" ] || { echo "fold-check: FAIL, the file lists differ"; \
  diff <(echo "$$files") <(echo "$$ours"); exit 1; }; \
differing=0; \
for file in $$files; do \
  cmp -s $(FOLD_COPY)/$$file $(1)/$$file || { echo "fold-check: $$file differs"; differing=$$((differing + 1)); }; \
done; \
[ $$differing = 0 ] || { echo "fold-check: FAIL, $$differing of $$(echo "$$files" | wc -w) files differ"; exit 1; }; \
echo "fold-check: PASS, $$(echo "$$files" | wc -w) files in $(FOLD_FOLDERS) equal release 1.3's patched copy byte for byte"
endef

$(FOLD_COPY)/.patched: $(RELEASE_DIR)/1.3/.tree
	$(call release_make,1.3) metal-src

fold-check: SHELL := /bin/bash
fold-check: $(FOLD_COPY)/.patched
	@echo "== $(FOLD_TREE) against release 1.3's patched copy"
	@$(call fold_compare,$(FOLD_TREE))

# The comparison must fail on a copy with one planted difference
fold-check-bad: SHELL := /bin/bash
fold-check-bad: $(FOLD_COPY)/.patched
	@rm -rf $(FOLD_DIR)/bad
	@mkdir -p $(FOLD_DIR)/bad
	@cp -r $(addprefix $(FOLD_TREE)/,$(FOLD_FOLDERS)) $(FOLD_DIR)/bad/
	@sed -i '0,/status/s/status/status /' $(FOLD_DIR)/bad/rtl/lse_regbank.sv
	@echo "== a copy with one space added to rtl/lse_regbank.sv"
	@! ( $(call fold_compare,$(FOLD_DIR)/bad) ) || { echo "fold-check-bad: the planted difference passed"; exit 1; }
	@echo "fold-check-bad: the planted difference failed, as it must"

# Lockstep comparison with the reference RTL: release 1.3's function with the
# core-reset mend of release 2.1, as the RTL stands at the mend's commit. The
# stream comparison pairs each output stream's transfers in order and states
# any shift in cycles. LOCKSTEP_COMMIT=5d61833eca5e15c167a719535471855283100e95
# compares with release 1.3's RTL itself, which the fold commit holds.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_COMMIT ?= 3df0fe5cbad551a1811f02e205ba0615938c3f3c
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference-$(LOCKSTEP_COMMIT)
LOCKSTEP_FAILING := phase-bit frames-bit write-ack scan-level
LOCKSTEP_SHIFTED := line-ready-late phase-late
lockstep_run = python3 tb/lockstep.py --reference $(LOCKSTEP_REFERENCE)

.PHONY: lockstep lockstep-bad lockstep-ci

$(LOCKSTEP_REFERENCE)/.tree:
	$(call take_tree,lockstep,$(LOCKSTEP_COMMIT),$(LOCKSTEP_REFERENCE),design.json rtl tb/models)

lockstep: $(LOCKSTEP_REFERENCE)/.tree
	$(lockstep_run) --compare stream --out $(LOCKSTEP_DIR)/stream

# Every plant must fail both comparisons, but the two late ones, which must
# pass the stream comparison with their shift stated
lockstep-bad: $(LOCKSTEP_REFERENCE)/.tree
	@for plant in $(LOCKSTEP_FAILING) $(LOCKSTEP_SHIFTED); do for compare in cycle stream; do \
	  log=$(LOCKSTEP_DIR)/$$plant-$$compare.log; \
	  $(lockstep_run) --plant $$plant --compare $$compare --out $(LOCKSTEP_DIR)/$$plant-$$compare > $$log 2>&1; code=$$?; \
	  want=1; case " $(LOCKSTEP_SHIFTED) " in *" $$plant "*) [ $$compare = stream ] && want=0;; esac; \
	  tail -1 $$log; \
	  [ $$code = $$want ] || { echo "lockstep-bad: $$plant gave exit $$code in the $$compare comparison, not $$want"; exit 1; }; \
	  [ $$want = 1 ] || grep -Eq 'stream (line|phase)_[rgb]: .* copy b -?[0-9]+ to [1-9][0-9]* clk cycles' $$log \
	    || { echo "lockstep-bad: $$plant passed without a stated shift"; exit 1; }; \
	done; done
	@echo "lockstep-bad: every plant failed, and the two late plants passed the stream comparison with their shift"

# In CI the comparison runs once rtl/ differs from the reference RTL
lockstep-ci: $(LOCKSTEP_REFERENCE)/.tree
	@if diff -rq rtl $(LOCKSTEP_REFERENCE)/rtl > /dev/null; then \
	  echo "lockstep: rtl/ equals the reference RTL file for file, so there is nothing to compare"; \
	else \
	  $(MAKE) lockstep; \
	fi

# Two of sign-off's control mutants, each planted in the color slice where it
# was drawn. The bench must fail on each in the run named with it, and pass
# on the copy without a plant. The stream comparison with the reference RTL
# shows what else each plant changes, with any shift stated.
PLANT_BENCH_DIR := build/plant_bench
PLANT_RUNS := cluster-claim:banks lens-grant:banks
plant_bench = python3 tb/plant_bench.py

.PHONY: plant-bench plant-bench-bad plant-streams

plant-bench:
	@mkdir -p $(PLANT_BENCH_DIR)
	@for pair in $(PLANT_RUNS) none:banks; do \
	  plant=$${pair%%:*}; test=$${pair#*:}; \
	  if [ $$plant = none ]; then options="--expect pass"; else options="--plant $$plant --expect fail"; fi; \
	  { $(plant_bench) $$options --only $$test --out $(PLANT_BENCH_DIR)/$$plant > $(PLANT_BENCH_DIR)/$$plant.log 2>&1; \
	    echo $$? > $(PLANT_BENCH_DIR)/$$plant.status; } & \
	done; wait
	@failed=""; for pair in $(PLANT_RUNS) none:banks; do plant=$${pair%%:*}; \
	  cat $(PLANT_BENCH_DIR)/$$plant.log; \
	  [ "$$(cat $(PLANT_BENCH_DIR)/$$plant.status)" = 0 ] || failed="$$failed $$plant"; \
	done; \
	[ -z "$$failed" ] || { echo "plant-bench: FAIL for$$failed"; exit 1; }
	@echo "plant-bench: every plant failed its run, and the copy without a plant passed"

# The script must report a run without a plant that is expected to fail. It
# takes the folder of the copy without a plant, whose build is then reused.
plant-bench-bad:
	@mkdir -p $(PLANT_BENCH_DIR)
	@$(plant_bench) --only banks --expect fail --out $(PLANT_BENCH_DIR)/none > $(PLANT_BENCH_DIR)/bad.log 2>&1; \
	  code=$$?; cat $(PLANT_BENCH_DIR)/bad.log; \
	  [ $$code = 1 ] || { echo "plant-bench-bad: exit $$code, not 1, for a passing run expected to fail"; exit 1; }
	@grep -q 'should give BENCH FAIL' $(PLANT_BENCH_DIR)/bad.log
	@echo "plant-bench-bad: the passing run was reported, as it must be"

plant-streams: $(LOCKSTEP_REFERENCE)/.tree
	@for pair in $(PLANT_RUNS); do plant=$${pair%%:*}; for compare in cycle stream; do \
	  out=$(LOCKSTEP_DIR)/$$plant-$$compare; \
	  $(lockstep_run) --plant $$plant --compare $$compare --jobs 2 --out $$out > $$out.log 2>&1; code=$$?; \
	  grep -E 'lockstep: (\+test.*(PASS|FAIL)|stream|[0-9]+ runs)' $$out.log; \
	  [ $$code = 1 ] || { echo "plant-streams: $$plant gave exit $$code in the $$compare comparison, not 1"; exit 1; }; \
	  grep -h '^LOCKSTEP [0-9]* [a-z_]* ' $$out/*.log | sort -u -k3,3 | head -5; \
	done; done
	@echo "plant-streams: each plant changed the outputs; the lines above give the runs, words and shifts"
