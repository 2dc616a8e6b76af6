# Checks of the targets that sign-off does not measure

include tools/sim.mk

OPENROAD ?= openroad
YOSYS ?= yosys
TCLSH ?= tclsh
LAYOUT_DIR ?= build/chiniot_lse/layout
SYNTH_DIR ?= build/chiniot_lse/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECKS_DIR := build/checks
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
SPEF_DIR ?= build/signoff/full/parasitics
CLOCK_CORNERS ?= SS TT FF
CLOCK_REPORT = $(OPENROAD) -no_init -no_splash -exit checks/clock_report.tcl

.PHONY: check-targets check-targets-bad scan-sim scan-sim-bad xprop-sim xprop-sim-bad port-hold port-hold-bad

# Run the clock report once, keeping the exit code of the session
# $(call clock_report,CORNER,LOG,SETTINGS)
define clock_report
{ CORNER=$(1) DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) CHECKS_DIR=$(CHECKS_DIR) $(3) $(CLOCK_REPORT) 2>&1; \
  echo $$? > $(2).status; } | tee $(2) | grep -v '^\[INFO' || true
endef

# Clock skew, insertion delay, hold buffers, SLVT share and utilization at every corner
check-targets:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/targets.txt
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "== clock report at $$corner"; \
	  $(call clock_report,$$corner,$(CHECKS_DIR)/clock_$$corner.rpt); \
	  [ "$$(cat $(CHECKS_DIR)/clock_$$corner.rpt.status)" = 0 ] || failed="$$failed $$corner"; \
	  grep -E '^[A-Za-z0-9_]+=' $(CHECKS_DIR)/clock_$$corner.rpt >> $(CHECKS_DIR)/targets.txt; \
	done; \
	sort -u -o $(CHECKS_DIR)/targets.txt $(CHECKS_DIR)/targets.txt; \
	echo "figures in $(CHECKS_DIR)/targets.txt"; \
	if [ -n "$$failed" ]; then echo "check-targets: FAIL at$$failed"; exit 1; fi; \
	echo "check-targets: PASS"

# Every judged item must fail on a broken input: no layout at all, and a copy of
# the layout whose buffers carry the hold-repair name and whose RVT cells are SLVT.
# The copy is judged against the SLVT limit and tightened clock and hold limits,
# with wires estimated from placement, which is quicker than extraction.
BAD_DIR := $(CHECKS_DIR)/bad
BAD_LIMITS := SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=1 HOLD_LIMIT_PCT=1

check-targets-bad:
	@mkdir -p $(BAD_DIR)
	@echo "== clock report without a layout"
	@{ $(call clock_report,SS,$(BAD_DIR)/missing.rpt,DEF=$(BAD_DIR)/missing.def); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/missing.rpt.status)" != 0 ] || { echo "check-targets-bad: a missing layout passed"; exit 1; }
	@grep "FAIL, the layout" $(BAD_DIR)/missing.rpt
	@test -f $(FINAL_DEF) || { echo "check-targets-bad: $(FINAL_DEF) is missing"; exit 1; }
	@echo "== doctoring $(FINAL_DEF)"
	@awk -f checks/doctor_layout.awk $(FINAL_DEF) $(FINAL_DEF) > $(BAD_DIR)/doctored.def
	@echo "== clock report on the doctored layout"
	@{ $(call clock_report,SS,$(BAD_DIR)/doctored.rpt,DEF=$(BAD_DIR)/doctored.def $(BAD_LIMITS) PARASITICS=estimate); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/doctored.rpt.status)" != 0 ] || { echo "check-targets-bad: the doctored layout passed"; exit 1; }
	@for item in "clk *skew .*: FAIL" "clk *insertion delay .*: FAIL" "^hold buffers .*: FAIL" "^SLVT cells .*: FAIL"; do \
	  grep -E "$$item" $(BAD_DIR)/doctored.rpt || { echo "check-targets-bad: no failure matching '$$item'"; exit 1; }; \
	done
	@echo "check-targets-bad: every broken input failed, as it must"

# Cell models for gate-level runs, written from the slow Liberty views. The
# clock gate has no function there, so the testbench's own model stands in.
CELL_MODELS := $(CHECKS_DIR)/cells/cells.v
CELL_LIBS = $(filter-out %/fakeram_256x128.lib %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(LIB_FILES))
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv

$(CELL_MODELS): flow/config.mk
	@mkdir -p $(dir $@)
	@test -n "$(CELL_LIBS)" || { echo "cell models: no Liberty files named"; exit 1; }
	@echo "== cell models from $(words $(CELL_LIBS)) Liberty files"
	$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Shift a random pattern through every scan chain of the final netlist
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR := $(CHECKS_DIR)/scan

# $(call scan_run,DIR,BROKEN_CHAIN)
define scan_run
mkdir -p $(1)
$(TCLSH) tests/scan/prepare.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(1) $(2)
printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1)/physical_cells.v $$(cat $(1)/netlist.f) tests/scan/scan_tb.sv > $(1)/files.f
endef

scan-sim: $(CELL_MODELS)
	@echo "== scan shift of $(SCAN_NETLIST)"
	@$(call scan_run,$(SCAN_DIR))
	@$(call simulate,scan_tb,$(SCAN_DIR)/files.f,$$(cat $(SCAN_DIR)/plusargs),$(SCAN_DIR)/sim.log) \
	  || { tail -n 20 $(SCAN_DIR)/sim.log; exit 1; }
	@grep '^scan:' $(SCAN_DIR)/sim.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log
	@echo "scan-sim: PASS"

# The same run must fail with one chain broken in its middle
scan-sim-bad: $(CELL_MODELS)
	@echo "== scan shift of $(SCAN_NETLIST) with chain 3 broken"
	@$(call scan_run,$(SCAN_DIR)-bad,3)
	@! $(call simulate,scan_tb,$(SCAN_DIR)-bad/files.f,$$(cat $(SCAN_DIR)-bad/plusargs),$(SCAN_DIR)-bad/sim.log) \
	  || { echo "scan-sim-bad: a broken chain passed"; exit 1; }
	@grep -E '^scan: chain 3,|SCAN FAIL' $(SCAN_DIR)-bad/sim.log
	@echo "scan-sim-bad: the broken chain failed, as it must"

# Check that no control output is unknown once each reset has acted, on the RTL
# and on the synthesized netlist
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_NETLIST ?= $(SYNTH_DIR)/chiniot_lse.v

# $(call xprop_run,NAME,FILES)
define xprop_run
printf '%s\n' $(2) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/$(1).f
echo "== four-state reset run on the $(1)"
$(call simulate,xprop_tb,$(XPROP_DIR)/$(1).f,,$(XPROP_DIR)/$(1).log) || { tail -n 20 $(XPROP_DIR)/$(1).log; exit 1; }
grep '^xprop:' $(XPROP_DIR)/$(1).log
grep -q '^XPROP PASS' $(XPROP_DIR)/$(1).log
endef

xprop-sim: $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@test -f $(XPROP_NETLIST) || { echo "xprop-sim: FAIL, $(XPROP_NETLIST) is missing"; exit 1; }
	@$(call xprop_run,rtl,$(RTL_FILES) $(MACRO_MODELS))
	@$(call xprop_run,netlist,$(CELL_MODELS) $(MACRO_MODELS) $(XPROP_NETLIST))
	@echo "xprop-sim: PASS"

# The RTL run must fail when the register behind lum_ready keeps its value in reset
xprop-sim-bad:
	@mkdir -p $(XPROP_DIR)/bad
	@echo "== four-state reset run on RTL whose lum_ready register has no reset"
	@cp $(RTL_FILES) $(XPROP_DIR)/bad/
	@sed -i "s/^      ready <= 1'b0;/      ready <= ready;/" $(XPROP_DIR)/bad/lse_lum_in.sv
	@! cmp -s rtl/lse_lum_in.sv $(XPROP_DIR)/bad/lse_lum_in.sv || { echo "xprop-sim-bad: the reset was not removed"; exit 1; }
	@printf '%s\n' $(addprefix $(XPROP_DIR)/bad/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/bad.f
	@! $(call simulate,xprop_tb,$(XPROP_DIR)/bad.f,,$(XPROP_DIR)/bad.log) \
	  || { echo "xprop-sim-bad: an unknown lum_ready passed"; exit 1; }
	@grep -m 3 'lum_ready x' $(XPROP_DIR)/bad.log
	@grep 'XPROP FAIL' $(XPROP_DIR)/bad.log
	@echo "xprop-sim-bad: the unknown output failed, as it must"

# Hold at the input ports at one corner in the functional mode, on the final
# layout and sign-off's parasitics. Shift is left to sign-off, since the
# timer passes no rising edge through a clock gate whose test enable is held.
PORT_HOLD_CORNER ?= FF
PORT_HOLD = $(OPENROAD) -no_init -no_splash -exit checks/port_hold.tcl

# $(call port_hold,MODE,REPORT,SETTINGS)
define port_hold
{ CORNER=$(PORT_HOLD_CORNER) MODE=$(1) DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) FLOW_THREADS=$(FLOW_THREADS) $(3) $(PORT_HOLD) 2>&1; \
  echo $$? > $(2).status; } | tee $(2) | grep -v '^\[INFO' || true
endef

port-hold:
	@mkdir -p $(CHECKS_DIR)
	@echo "== input hold at $(PORT_HOLD_CORNER) in the functional mode"
	@$(call port_hold,func,$(CHECKS_DIR)/port_hold_$(PORT_HOLD_CORNER).rpt)
	@[ "$$(cat $(CHECKS_DIR)/port_hold_$(PORT_HOLD_CORNER).rpt.status)" = 0 ] || { echo "port-hold: FAIL"; exit 1; }
	@echo "port-hold: report in $(CHECKS_DIR)/port_hold_$(PORT_HOLD_CORNER).rpt"

# The report must fail without its parasitics, and on a SPEF cut short at a net
port-hold-bad:
	@mkdir -p $(BAD_DIR)/no_parasitics $(BAD_DIR)/short_parasitics
	@echo "== input hold without a SPEF"
	@{ $(call port_hold,func,$(BAD_DIR)/port_hold_missing.rpt,SPEF_DIR=$(BAD_DIR)/no_parasitics); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/port_hold_missing.rpt.status)" != 0 ] || { echo "port-hold-bad: a missing SPEF passed"; exit 1; }
	@grep "FAIL" $(BAD_DIR)/port_hold_missing.rpt
	@echo "== input hold on the first 2,000 nets of $(SPEF_DIR)/$(PORT_HOLD_CORNER).spef"
	@test -f $(SPEF_DIR)/$(PORT_HOLD_CORNER).spef || { echo "port-hold-bad: $(SPEF_DIR)/$(PORT_HOLD_CORNER).spef is missing"; exit 1; }
	@awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(SPEF_DIR)/$(PORT_HOLD_CORNER).spef > $(BAD_DIR)/short_parasitics/$(PORT_HOLD_CORNER).spef
	@{ $(call port_hold,func,$(BAD_DIR)/port_hold_short.rpt,SPEF_DIR=$(BAD_DIR)/short_parasitics); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/port_hold_short.rpt.status)" != 0 ] || { echo "port-hold-bad: a short SPEF passed"; exit 1; }
	@grep "FAIL" $(BAD_DIR)/port_hold_short.rpt
	@echo "port-hold-bad: every broken input failed, as it must"

# Workload power by unit from a sign-off run's per-instance table. Add a
# reference run with POWER_REFERENCE=LABEL=PATH, such as a rebuilt release.
POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_REFERENCE ?=
SRAM_FIXED_MW ?= 1.5

.PHONY: power-split
power-split:
	python3 checks/power_split.py --fixed-mw $(SRAM_FIXED_MW) $(POWER_REFERENCE) this=$(POWER_TABLE)
