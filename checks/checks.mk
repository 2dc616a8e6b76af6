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
# A copy with an unused spare flop, unclocked, must pass. The same flop under
# another name must fail, and so must a used spare flop without its clock. These
# copies take the layout's own SPEF, because the estimate alone misses the skew
# and insertion limits.
BAD_DIR := $(CHECKS_DIR)/bad
BAD_LIMITS := SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=1 HOLD_LIMIT_PCT=1
PLANT = python3 checks/plant_flop.py --beside 'u_regbank.status[1]$$_DFF_P_'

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
	@echo "== clock reports with an unused spare flop, the same flop under another name, and a used spare flop without its clock"
	@$(PLANT) --name spare_c99 $(FINAL_DEF) $(BAD_DIR)/spare.def
	@$(PLANT) --name planted_c99 $(FINAL_DEF) $(BAD_DIR)/unclocked.def
	@$(PLANT) --name spare_c99 --used $(FINAL_DEF) $(BAD_DIR)/used.def
	@for copy in spare unclocked used; do cp $(basename $(FINAL_DEF)).spef $(BAD_DIR)/$$copy.spef || exit 1; done
	@{ $(call clock_report,SS,$(BAD_DIR)/spare.rpt,DEF=$(BAD_DIR)/spare.def SPEF_DIR=$(BAD_DIR)); } > /dev/null & \
	  { $(call clock_report,SS,$(BAD_DIR)/unclocked.rpt,DEF=$(BAD_DIR)/unclocked.def SPEF_DIR=$(BAD_DIR)); } > /dev/null & \
	  { $(call clock_report,SS,$(BAD_DIR)/used.rpt,DEF=$(BAD_DIR)/used.def SPEF_DIR=$(BAD_DIR)); } > /dev/null & \
	  wait
	@grep "spare flops [0-9]* used, [1-9][0-9]* unused and left out" $(BAD_DIR)/spare.rpt
	@! grep "used spare flops .*spare_c99_sdfh" $(BAD_DIR)/spare.rpt || { echo "check-targets-bad: the unused spare flop counted as used"; exit 1; }
	@[ "$$(cat $(BAD_DIR)/spare.rpt.status)" = 0 ] || { grep "FAIL" $(BAD_DIR)/spare.rpt; echo "check-targets-bad: the unused spare flop failed"; exit 1; }
	@[ "$$(cat $(BAD_DIR)/unclocked.rpt.status)" != 0 ] || { echo "check-targets-bad: the unclocked flop passed"; exit 1; }
	@grep "FAIL, 1 clock sinks .* planted_c99_sdfh/CLK" $(BAD_DIR)/unclocked.rpt
	@grep "spare flops [1-9][0-9]* used" $(BAD_DIR)/used.rpt
	@grep "used spare flops .*spare_c99_sdfh" $(BAD_DIR)/used.rpt
	@[ "$$(cat $(BAD_DIR)/used.rpt.status)" != 0 ] || { echo "check-targets-bad: the used spare flop without its clock passed"; exit 1; }
	@grep "FAIL, 1 clock sinks .* spare_c99_sdfh/CLK" $(BAD_DIR)/used.rpt
	@echo "check-targets-bad: every broken input failed and the unused spare flop passed, as they must"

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

# $(call scan_run,DIR,BROKEN_CHAIN,NETLIST)
define scan_run
mkdir -p $(1)
$(TCLSH) tests/scan/prepare.tcl $(or $(3),$(SCAN_NETLIST)) $(SCAN_REPORT) $(1) $(2)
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

# The same run must fail with one chain broken in its middle. It must pass with
# an unused spare flop in the netlist, and its preparation must fail when that
# flop has another name, when a clocked flop is on no chain, and when a used
# spare flop is on no chain.
scan-sim-bad: $(CELL_MODELS)
	@echo "== scan shift of $(SCAN_NETLIST) with chain 3 broken"
	@$(call scan_run,$(SCAN_DIR)-bad,3)
	@! $(call simulate,scan_tb,$(SCAN_DIR)-bad/files.f,$$(cat $(SCAN_DIR)-bad/plusargs),$(SCAN_DIR)-bad/sim.log) \
	  || { echo "scan-sim-bad: a broken chain passed"; exit 1; }
	@grep -E '^scan: chain 3,|SCAN FAIL' $(SCAN_DIR)-bad/sim.log
	@echo "== scan shift of $(SCAN_NETLIST) with an unused spare flop"
	@mkdir -p $(SCAN_DIR)-spare
	@$(PLANT) --name spare_c99 $(SCAN_NETLIST) $(SCAN_DIR)-spare/planted.v
	@$(call scan_run,$(SCAN_DIR)-spare,,$(SCAN_DIR)-spare/planted.v)
	@$(call simulate,scan_tb,$(SCAN_DIR)-spare/files.f,$$(cat $(SCAN_DIR)-spare/plusargs),$(SCAN_DIR)-spare/sim.log) \
	  || { tail -n 20 $(SCAN_DIR)-spare/sim.log; echo "scan-sim-bad: the spare flop failed"; exit 1; }
	@grep '^SCAN PASS' $(SCAN_DIR)-spare/sim.log
	@echo "== scan preparation with the same flop under another name"
	@$(PLANT) --name planted_c99 $(SCAN_NETLIST) $(SCAN_DIR)-bad/unclocked.v
	@! $(TCLSH) tests/scan/prepare.tcl $(SCAN_DIR)-bad/unclocked.v $(SCAN_REPORT) $(SCAN_DIR)-bad/unclocked > $(SCAN_DIR)-bad/unclocked.log \
	  || { echo "scan-sim-bad: an unclocked flop on no chain passed"; exit 1; }
	@grep -E 'scan flops in|FAIL' $(SCAN_DIR)-bad/unclocked.log
	@echo "== scan preparation with a clocked flop on no chain"
	@$(PLANT) --name planted_c98 --clocked $(SCAN_NETLIST) $(SCAN_DIR)-bad/unchained.v
	@! $(TCLSH) tests/scan/prepare.tcl $(SCAN_DIR)-bad/unchained.v $(SCAN_REPORT) $(SCAN_DIR)-bad/unchained > $(SCAN_DIR)-bad/unchained.log \
	  || { echo "scan-sim-bad: a clocked flop on no chain passed"; exit 1; }
	@grep -E 'scan flops in|FAIL' $(SCAN_DIR)-bad/unchained.log
	@echo "== scan preparation with a used spare flop, clocked, on no chain"
	@$(PLANT) --name spare_c99 --used --clocked $(SCAN_NETLIST) $(SCAN_DIR)-bad/used.v
	@! $(TCLSH) tests/scan/prepare.tcl $(SCAN_DIR)-bad/used.v $(SCAN_REPORT) $(SCAN_DIR)-bad/used > $(SCAN_DIR)-bad/used.log \
	  || { echo "scan-sim-bad: a used spare flop on no chain passed"; exit 1; }
	@grep -E 'spare flops|scan flops in|FAIL' $(SCAN_DIR)-bad/used.log
	@grep -q "scan: FAIL, spare_c99_sdfh is on no chain" $(SCAN_DIR)-bad/used.log
	@echo "scan-sim-bad: the broken chain and the flops on no chain failed and the unused spare flop passed, as they must"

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

# Hold at the input ports at one corner in the functional and shift modes, on
# the final layout and sign-off's parasitics
PORT_HOLD_CORNER ?= FF
PORT_HOLD_MODES = func shift
PORT_HOLD = $(OPENROAD) -no_init -no_splash -exit checks/port_hold.tcl

# $(call port_hold,MODE,REPORT,SETTINGS)
define port_hold
{ CORNER=$(PORT_HOLD_CORNER) MODE=$(1) DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) FLOW_THREADS=$(FLOW_THREADS) $(3) $(PORT_HOLD) 2>&1; \
  echo $$? > $(2).status; } | tee $(2) | grep -v '^\[INFO' || true
endef

port-hold:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for mode in $(PORT_HOLD_MODES); do \
	  report=$(CHECKS_DIR)/port_hold_$(PORT_HOLD_CORNER)_$$mode.rpt; \
	  echo "== input hold at $(PORT_HOLD_CORNER) in the $$mode mode"; \
	  $(call port_hold,$$mode,$$report); \
	  [ "$$(cat $$report.status)" = 0 ] || failed="$$failed $$mode"; \
	done; \
	echo "port-hold: reports in $(CHECKS_DIR)/port_hold_$(PORT_HOLD_CORNER)_*.rpt"; \
	if [ -n "$$failed" ]; then echo "port-hold: FAIL in$$failed"; exit 1; fi; \
	echo "port-hold: PASS"

# The report must fail without its parasitics, on a SPEF cut short at a net, and
# in the shift mode when scan_en stays held at the clock gates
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
	@echo "== input hold in the shift mode with the case analysis left on scan_en"
	@{ $(call port_hold,shift,$(BAD_DIR)/port_hold_gated.rpt,SHIFT_SCAN_ENABLE=port); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/port_hold_gated.rpt.status)" != 0 ] || { echo "port-hold-bad: a shift read with stopped clock gates passed"; exit 1; }
	@grep -E "^clk +[0-9.]+ +[0-9]+ +[1-9][0-9]* " $(BAD_DIR)/port_hold_gated.rpt
	@grep "FAIL, [1-9][0-9]* of [0-9]* registers of clk have no rising clock edge in shift mode" $(BAD_DIR)/port_hold_gated.rpt
	@echo "== input hold in the shift mode with the SE pin of u_regport.xreq on a scan multiplexer's inverted enable"
	@sed -e 's/ *( u_regport\.xreq[^ ]* SE )//' -e 's/^\( *- scan_mux_0_enable_n \)/\1( u_regport.xreq$$_DFFE_PP_ SE ) /' \
	  $(FINAL_DEF) > $(BAD_DIR)/inverted_enable.def
	@grep -q '^ *- scan_mux_0_enable_n ( u_regport.xreq' $(BAD_DIR)/inverted_enable.def || { echo "port-hold-bad: the SE pin was not moved"; exit 1; }
	@[ "$$(grep -o '( u_regport\.xreq[^ ]* SE )' $(BAD_DIR)/inverted_enable.def | wc -l)" = 1 ] || { echo "port-hold-bad: the SE pin is on two nets"; exit 1; }
	@{ $(call port_hold,shift,$(BAD_DIR)/port_hold_inverted.rpt,DEF=$(BAD_DIR)/inverted_enable.def); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/port_hold_inverted.rpt.status)" != 0 ] || { echo "port-hold-bad: an inverted scan enable passed"; exit 1; }
	@grep "FAIL, scan_en does not reach 1 SE pins, such as u_regport.xreq.*/SE" $(BAD_DIR)/port_hold_inverted.rpt
	@echo "== input hold in the shift mode with the SE pin of u_regport.xreq behind one inverter on scan_en"
	@awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 + 1, ";"; print "    - planted_inverter INVx1_ASAP7_75t_R ;"; next } \
	  /^NETS [0-9]+ ;/ { print "NETS", $$2 + 1, ";"; print "    - planted_inverter_out ( planted_inverter Y ) ( u_regport.xreq$$_DFFE_PP_ SE ) + USE SIGNAL ;"; next } \
	  { sub(/\( PIN scan_en \)/, "( PIN scan_en ) ( planted_inverter A )"); gsub(/ *\( u_regport\.xreq[^ ]* SE \)/, ""); print }' \
	  $(FINAL_DEF) > $(BAD_DIR)/odd_enable.def
	@grep -q '( PIN scan_en ) ( planted_inverter A )' $(BAD_DIR)/odd_enable.def || { echo "port-hold-bad: the inverter was not planted"; exit 1; }
	@[ "$$(grep -o '( u_regport\.xreq[^ ]* SE )' $(BAD_DIR)/odd_enable.def | wc -l)" = 1 ] || { echo "port-hold-bad: the SE pin is on two nets"; exit 1; }
	@{ $(call port_hold,shift,$(BAD_DIR)/port_hold_odd.rpt,DEF=$(BAD_DIR)/odd_enable.def); } > /dev/null
	@[ "$$(cat $(BAD_DIR)/port_hold_odd.rpt.status)" != 0 ] || { echo "port-hold-bad: an SE pin on an inverted scan enable passed"; exit 1; }
	@grep "FAIL, scan_en reaches u_regport.xreq.*/SE inverted" $(BAD_DIR)/port_hold_odd.rpt
	@echo "port-hold-bad: every broken input failed, as it must"

# Workload power by unit from a sign-off run's per-instance table and the
# netlist of the same layout, which tells the used spare cells from the unused.
# The netlist is the one that the sign-off run wrote beside its table unless
# POWER_NETLIST names another. Add a reference run with
# POWER_REFERENCE=LABEL=TABLE[,NETLIST], such as a rebuilt release.
POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_NETLIST ?=
comma := ,
POWER_REFERENCE ?=
# Each SRAM's fixed power, from the limits of the sign-off configuration
SRAM_FIXED_MW ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/chiniot_lse_fast.limits.toml", "rb"))["power"]["macro_mw"]["fakeram_256x128"])')
POWER_SPLIT = python3 checks/power_split.py --fixed-mw $(SRAM_FIXED_MW) $(foreach lef,$(SC_LEF),--lef $(lef))

.PHONY: power-split power-split-bad
power-split:
	$(POWER_SPLIT) $(POWER_REFERENCE) this=$(POWER_TABLE)$(if $(POWER_NETLIST),$(comma)$(POWER_NETLIST))

# The split must fail on a table without its total column, on a missing table,
# on a missing netlist and on a netlist that lacks a cell of the table
POWER_BAD_NETLIST := $(BAD_DIR)/power_netlist.v

power-split-bad:
	@mkdir -p $(BAD_DIR)
	@printf '%s\n' 'module chiniot_lse (clk);' ' input clk;' \
	  ' fakeram_256x128 \g_color[0].u_slice.u_row_store.u_ram  (.clk(clk));' 'endmodule' > $(POWER_BAD_NETLIST)
	@echo "== power split of a table without its total column"
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\n' > $(BAD_DIR)/power_header.tsv
	@! $(POWER_SPLIT) this=$(BAD_DIR)/power_header.tsv,$(POWER_BAD_NETLIST) > $(BAD_DIR)/power_header.log 2>&1 \
	  || { echo "power-split-bad: a wrong header passed"; exit 1; }
	@grep "power split: .* header" $(BAD_DIR)/power_header.log
	@echo "== power split of a missing table"
	@rm -f $(BAD_DIR)/power_missing.tsv
	@! $(POWER_SPLIT) this=$(BAD_DIR)/power_missing.tsv,$(POWER_BAD_NETLIST) > $(BAD_DIR)/power_missing.log 2>&1 \
	  || { echo "power-split-bad: a missing table passed"; exit 1; }
	@grep "power split: .*No such file.*power_missing.tsv" $(BAD_DIR)/power_missing.log
	@echo "== power split of a table with a spare cell that its netlist lacks"
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n%s\t%s\t0.001\t0.0\t0.0\t0.001\n%s\t%s\t0.0\t0.0\t1e-10\t1e-10\n' \
	  'g_color[0].u_slice.u_row_store.u_ram' fakeram_256x128 spare_c00_inv INVx1_ASAP7_75t_R > $(BAD_DIR)/power_spare.tsv
	@! $(POWER_SPLIT) this=$(BAD_DIR)/power_spare.tsv,$(POWER_BAD_NETLIST) > $(BAD_DIR)/power_spare.log 2>&1 \
	  || { echo "power-split-bad: a netlist that does not match its table passed"; exit 1; }
	@grep "power split: .* does not match .*spare_c00_inv" $(BAD_DIR)/power_spare.log
	@echo "== power split without a netlist"
	@rm -f $(BAD_DIR)/power_missing.v
	@! $(POWER_SPLIT) this=$(BAD_DIR)/power_spare.tsv,$(BAD_DIR)/power_missing.v > $(BAD_DIR)/power_no_netlist.log 2>&1 \
	  || { echo "power-split-bad: a missing netlist passed"; exit 1; }
	@grep "power split: .*No such file.*power_missing.v" $(BAD_DIR)/power_no_netlist.log
	@echo "power-split-bad: every broken table and netlist failed, as they must"

# Hand-off views of a release against those of an earlier one. Give the new
# views' folder, and labels for the tables.
OLD_VIEWS ?= $(VIEWS_DIR)
NEW_VIEWS ?=
OLD_RELEASE ?= old
NEW_RELEASE ?= new
VIEWS_COMPARE = python3 checks/views_compare.py
VIEWS_COMPARE_DIR := $(CHECKS_DIR)/views_compare

.PHONY: views-compare views-compare-bad

views-compare:
	@test -n "$(NEW_VIEWS)" || { echo "views-compare: give NEW_VIEWS, and OLD_VIEWS if it is not $(VIEWS_DIR)"; exit 1; }
	@mkdir -p $(VIEWS_COMPARE_DIR)
	$(VIEWS_COMPARE) --old-label $(OLD_RELEASE) --new-label $(NEW_RELEASE) \
	  --report $(VIEWS_COMPARE_DIR)/$(OLD_RELEASE)_$(NEW_RELEASE).rst $(OLD_VIEWS) $(NEW_VIEWS) $(DESIGN_NAME)

# The comparison must report a timing value moved by 2 ps at FF, a pin shape
# moved in the abstract and two lines swapped in the pin order, and must fail
# on a missing timing view and on a Liberty group that it does not read
VIEWS_COMPARE_BAD_DIR := $(VIEWS_COMPARE_DIR)/bad
COMPARED_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_pins.csv $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib)

# Link every compared view of OLD_VIEWS into a new folder, leaving out some
# $(call views_compare_copy,CASE,LEFT_OUT)
define views_compare_copy
rm -rf $(VIEWS_COMPARE_BAD_DIR)/$(1) && mkdir -p $(VIEWS_COMPARE_BAD_DIR)/$(1)
for file in $(filter-out $(2),$(COMPARED_VIEWS)); do \
  test -f $(OLD_VIEWS)/$$file || { echo "views-compare-bad: $(OLD_VIEWS)/$$file is missing"; exit 1; }; \
  ln -s $(abspath $(OLD_VIEWS))/$$file $(VIEWS_COMPARE_BAD_DIR)/$(1)/; \
done
endef

# Run the comparison of OLD_VIEWS with a copy, which must exit with the code given
# $(call views_compare_run,CASE,EXIT_CODE)
define views_compare_run
$(VIEWS_COMPARE) --old-label original --new-label $(1) $(OLD_VIEWS) $(VIEWS_COMPARE_BAD_DIR)/$(1) $(DESIGN_NAME) \
  > $(VIEWS_COMPARE_BAD_DIR)/$(1).log 2>&1; \
status=$$?; [ $$status = $(2) ] || { tail -n 20 $(VIEWS_COMPARE_BAD_DIR)/$(1).log; \
  echo "views-compare-bad: the $(1) copy exited with $$status, not $(2)"; exit 1; }
endef

views-compare-bad:
	@echo "== a copy of $(OLD_VIEWS) with a timing value, a pin shape and two pin lines moved"
	@$(call views_compare_copy,doctored,$(DESIGN_NAME)_FF.lib $(DESIGN_NAME).lef $(DESIGN_NAME)_pins.csv)
	@awk '/^ *pin\("lum_ready"\)/ { pin = 1 } pin && /^ *cell_rise/ { table = 1 } \
	  table && match($$0, /values\("-?[0-9.]+/) { \
	    start = RSTART + 8; value = substr($$0, start, RSTART + RLENGTH - start); \
	    $$0 = substr($$0, 1, start - 1) sprintf("%.2f", value + 2) substr($$0, RSTART + RLENGTH); pin = 0; table = 0 } \
	  { print }' $(OLD_VIEWS)/$(DESIGN_NAME)_FF.lib > $(VIEWS_COMPARE_BAD_DIR)/doctored/$(DESIGN_NAME)_FF.lib
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; pin = 0 } { print }' \
	  $(OLD_VIEWS)/$(DESIGN_NAME).lef > $(VIEWS_COMPARE_BAD_DIR)/doctored/$(DESIGN_NAME).lef
	@sed '3{h;d};4G' $(OLD_VIEWS)/$(DESIGN_NAME)_pins.csv > $(VIEWS_COMPARE_BAD_DIR)/doctored/$(DESIGN_NAME)_pins.csv
	@for file in $(DESIGN_NAME)_FF.lib $(DESIGN_NAME).lef $(DESIGN_NAME)_pins.csv; do \
	  ! cmp -s $(OLD_VIEWS)/$$file $(VIEWS_COMPARE_BAD_DIR)/doctored/$$file || { echo "views-compare-bad: $$file was not changed"; exit 1; }; \
	done
	@$(call views_compare_run,doctored,0)
	@grep -E '^FF +lum_ready +clk .* \+2\.00 ' $(VIEWS_COMPARE_BAD_DIR)/doctored.log \
	  || { echo "views-compare-bad: the moved timing value was not reported"; exit 1; }
	@grep -E '^PIN clk +M5 RECT moved ' $(VIEWS_COMPARE_BAD_DIR)/doctored.log \
	  || { echo "views-compare-bad: the moved pin shape was not reported"; exit 1; }
	@lines=$$(grep -E '^\S+ +line +[0-9]+ +[0-9]+$$' $(VIEWS_COMPARE_BAD_DIR)/doctored.log); echo "$$lines"; \
	  [ $$(echo "$$lines" | grep -c .) = 2 ] || { echo "views-compare-bad: the swapped pin lines were not reported"; exit 1; }
	@grep -x 'views-compare: compared every view, 4 differences' $(VIEWS_COMPARE_BAD_DIR)/doctored.log \
	  || { echo "views-compare-bad: other differences than the three were reported"; exit 1; }
	@echo "== a copy of $(OLD_VIEWS) without the TT timing view"
	@$(call views_compare_copy,missing,$(DESIGN_NAME)_TT.lib)
	@$(call views_compare_run,missing,1)
	@grep 'cannot read missing Liberty TT: .* is missing' $(VIEWS_COMPARE_BAD_DIR)/missing.log
	@echo "== a copy of $(OLD_VIEWS) with a power table in the SS timing view"
	@$(call views_compare_copy,unread,$(DESIGN_NAME)_SS.lib)
	@awk '{ print } /^ *pin\("clk"\) *\{/ { print "      internal_power() {"; print "      }" }' \
	  $(OLD_VIEWS)/$(DESIGN_NAME)_SS.lib > $(VIEWS_COMPARE_BAD_DIR)/unread/$(DESIGN_NAME)_SS.lib
	@$(call views_compare_run,unread,1)
	@grep 'cannot read unread Liberty SS: .*internal_power in pin clk is not compared' $(VIEWS_COMPARE_BAD_DIR)/unread.log
	@echo "views-compare-bad: every changed view was reported and every unreadable one failed, as they must"

# The floorplan and scan check leaves out an unused spare flop, unclocked, and
# fails on the same flop under another name, on a clocked flop on no chain and
# on a used spare flop on no chain. Set SPARE_CHECK_DEF to plant them into
# another layout, such as the final DEF of an ECO.
SPARE_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def
.PHONY: check-floorplan-spare

check-floorplan-spare: $(LAYOUT_DIR)/placed.odb
	@mkdir -p $(BAD_DIR)
	@echo "check: an unused spare flop, unclocked, beside the register bank"
	@$(PLANT) --name spare_c99 $(SPARE_CHECK_DEF) $(BAD_DIR)/placed_spare.def
	@FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/placed_spare.def $(CHECK_RUN) > $(BAD_DIR)/placed_spare.log 2>&1 \
	  || { grep "check: FAIL" $(BAD_DIR)/placed_spare.log; echo "check: an unused spare flop failed"; exit 1; }
	@grep "check: spare cells .* [1-9][0-9]* unused and left out" $(BAD_DIR)/placed_spare.log
	@! grep "check: used spare flops .*spare_c99_sdfh" $(BAD_DIR)/placed_spare.log || { echo "check: the unused spare flop counted as used"; exit 1; }
	@echo "check: the same flop under another name"
	@$(PLANT) --name planted_c99 $(SPARE_CHECK_DEF) $(BAD_DIR)/placed_unclocked.def
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/placed_unclocked.def $(CHECK_RUN) > $(BAD_DIR)/placed_unclocked.log 2>&1 \
	  || { echo "check: an unclocked flop on no chain passed"; exit 1; }
	@grep "check: FAIL scan chains: planted_c99_sdfh is on no chain" $(BAD_DIR)/placed_unclocked.log
	@echo "check: a clocked flop on no chain"
	@$(PLANT) --name planted_c98 --clocked $(SPARE_CHECK_DEF) $(BAD_DIR)/placed_unchained.def
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/placed_unchained.def $(CHECK_RUN) > $(BAD_DIR)/placed_unchained.log 2>&1 \
	  || { echo "check: a clocked flop on no chain passed"; exit 1; }
	@grep "check: FAIL scan chains: planted_c98_sdfh is on no chain" $(BAD_DIR)/placed_unchained.log
	@echo "check: a used spare flop, clocked, on no chain"
	@$(PLANT) --name spare_c99 --used --clocked $(SPARE_CHECK_DEF) $(BAD_DIR)/placed_used.def
	@! FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def PLACED_DEF=$(BAD_DIR)/placed_used.def $(CHECK_RUN) > $(BAD_DIR)/placed_used.log 2>&1 \
	  || { echo "check: a used spare flop on no chain passed"; exit 1; }
	@grep "check: spare cells [1-9][0-9]* used" $(BAD_DIR)/placed_used.log
	@grep "check: FAIL scan chains: spare_c99_sdfh is on no chain" $(BAD_DIR)/placed_used.log
	@echo "check: the unused spare flop passed and every broken input failed, as they must"

# Setup timing at SS by path class, on the placed design unless STAGE_DB
# names another stage
STAGE_DB ?= $(LAYOUT_DIR)/placed.odb
PATH_CLASS_DIR ?= $(CHECKS_DIR)/path_classes

# $(call path_classes,LOG,SETTINGS,SCRIPT)
define path_classes
{ STAGE_DB=$(STAGE_DB) CLASS_DIR=$(PATH_CLASS_DIR) $(2) $(PNR_RUN) $(or $(3),checks/path_classes.tcl) 2>&1; \
  echo $$? > $(1).status; } > $(1)
endef

.PHONY: path-classes path-classes-bad

path-classes: $(STAGE_DB)
	@mkdir -p $(PATH_CLASS_DIR)
	@echo "== setup timing by path class on $(STAGE_DB)"
	@$(call path_classes,$(PATH_CLASS_DIR)/path_classes.log)
	@grep '^classes:' $(PATH_CLASS_DIR)/path_classes.log || true
	@[ "$$(cat $(PATH_CLASS_DIR)/path_classes.log.status)" = 0 ] \
	  || { grep -E '^Error' $(PATH_CLASS_DIR)/path_classes.log; echo "path-classes: FAIL"; exit 1; }
	@echo "path-classes: worst paths in $(PATH_CLASS_DIR)/path_classes.rpt"

# The report must fail without its database, and with the running-sum
# registers renamed in a copy of the script
path-classes-bad: $(STAGE_DB)
	@mkdir -p $(PATH_CLASS_DIR)/bad
	@echo "== path classes without a database"
	@$(call path_classes,$(PATH_CLASS_DIR)/bad/missing.log,STAGE_DB=$(PATH_CLASS_DIR)/bad/missing.odb CLASS_DIR=$(PATH_CLASS_DIR)/bad)
	@[ "$$(cat $(PATH_CLASS_DIR)/bad/missing.log.status)" != 0 ] || { echo "path-classes-bad: a missing database passed"; exit 1; }
	@grep "path classes: no database" $(PATH_CLASS_DIR)/bad/missing.log
	@echo "== path classes with the running-sum registers renamed"
	@sed 's/u_solve\.sum\*/u_solve.running_sum*/' checks/path_classes.tcl > $(PATH_CLASS_DIR)/bad/renamed.tcl
	@! cmp -s checks/path_classes.tcl $(PATH_CLASS_DIR)/bad/renamed.tcl || { echo "path-classes-bad: the pattern was not renamed"; exit 1; }
	@$(call path_classes,$(PATH_CLASS_DIR)/bad/renamed.log,CLASS_DIR=$(PATH_CLASS_DIR)/bad,$(PATH_CLASS_DIR)/bad/renamed.tcl)
	@[ "$$(cat $(PATH_CLASS_DIR)/bad/renamed.log.status)" != 0 ] || { echo "path-classes-bad: a pattern that matches nothing passed"; exit 1; }
	@grep "running_sum pattern .* matches no pin" $(PATH_CLASS_DIR)/bad/renamed.log
	@echo "path-classes-bad: every broken input failed, as it must"

# Setup and hold by path class on the routed design, with propagated clocks and
# the wires of final.spef. Each corner and mode is read in a session of its own,
# two sessions side by side on two threads each, and the tables are joined.
# final.spef is the finish stage's own extraction of final.odb, with the one
# model of the flow's rules, so it is read rather than extracted again.
# The layout is no prerequisite here, so that a release's layout is read as it
# stands and never rebuilt.
FINAL_DB ?= $(LAYOUT_DIR)/final.odb
FINAL_SPEF ?= $(LAYOUT_DIR)/final.spef
ROUTED_CLASS_DIR ?= $(CHECKS_DIR)/path_classes_routed
SETUP_CLASS_CORNER ?= SS
HOLD_CLASS_CORNER ?= FF
ROUTED_CLASS_SESSIONS = setup_$(SETUP_CLASS_CORNER)_func hold_$(HOLD_CLASS_CORNER)_func hold_$(HOLD_CLASS_CORNER)_shift
ROUTED_CLASS_SETTINGS = STAGE_DB=$(FINAL_DB) CLASS_SPEF=$(FINAL_SPEF) CLASS_PARASITICS=spef CLASS_CLOCKS=propagated

# Run one session, named by its check, corner and mode, and keep its exit code
# $(call routed_classes,DIR,SESSION)
define routed_classes
{ $(ROUTED_CLASS_SETTINGS) CLASS_DIR=$(1)/$(2) CLASS_CHECK=$(word 1,$(subst _, ,$(2))) \
  CLASS_CORNER=$(word 2,$(subst _, ,$(2))) CLASS_MODE=$(word 3,$(subst _, ,$(2))) FLOW_THREADS=2 \
  $(PNR_RUN) checks/path_classes.tcl > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status; }
endef

# Join the tables of every session
# $(call join_classes,DIR,REPORTS)
define join_classes
CLASS_STEP=join CLASS_DIR=$(1) CLASS_REPORTS="$(2)" $(ROUTED_CLASS_SETTINGS) $(TCLSH) checks/path_classes.tcl
endef

.PHONY: path-classes-routed path-classes-routed-bad

path-classes-routed:
	@mkdir -p $(ROUTED_CLASS_DIR)
	@cd $(ROUTED_CLASS_DIR) && rm -rf $(ROUTED_CLASS_SESSIONS) $(addsuffix .log,$(ROUTED_CLASS_SESSIONS)) \
	  $(addsuffix .status,$(ROUTED_CLASS_SESSIONS)) path_classes_routed.rpt
	@echo "== setup at $(SETUP_CLASS_CORNER) and hold at $(HOLD_CLASS_CORNER) by path class on $(FINAL_DB)"
	@start=$$(date +%s); \
	$(call routed_classes,$(ROUTED_CLASS_DIR),$(word 1,$(ROUTED_CLASS_SESSIONS))) & \
	{ $(call routed_classes,$(ROUTED_CLASS_DIR),$(word 2,$(ROUTED_CLASS_SESSIONS))); \
	  $(call routed_classes,$(ROUTED_CLASS_DIR),$(word 3,$(ROUTED_CLASS_SESSIONS))); } & \
	wait; \
	echo "path-classes-routed: sessions took $$(( $$(date +%s) - start )) s"
	@failed=""; \
	for session in $(ROUTED_CLASS_SESSIONS); do \
	  grep -E '^path classes:' $(ROUTED_CLASS_DIR)/$$session.log; \
	  [ "$$(cat $(ROUTED_CLASS_DIR)/$$session.status)" = 0 ] \
	    || { grep -E '^Error|^\[ERROR' $(ROUTED_CLASS_DIR)/$$session.log; failed="$$failed $$session"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "path-classes-routed: FAIL in$$failed"; exit 1; fi
	@$(call join_classes,$(ROUTED_CLASS_DIR),$(foreach session,$(ROUTED_CLASS_SESSIONS),$(ROUTED_CLASS_DIR)/$(session)/path_classes.rpt)) \
	  || { echo "path-classes-routed: FAIL"; exit 1; }
	@echo "path-classes-routed: tables and worst paths in $(ROUTED_CLASS_DIR)/path_classes_routed.rpt"

# The routed report must fail without its SPEF, on a SPEF cut short at a net,
# and with hold at a corner that the kit lacks, while the setup session beside
# it passes. The join must fail on a table cut short and on a missing table.
ROUTED_CLASS_BAD_DIR := $(BAD_DIR)/path_classes_routed

path-classes-routed-bad:
	@test -f $(FINAL_DB) || { echo "path-classes-routed-bad: $(FINAL_DB) is missing"; exit 1; }
	@rm -rf $(ROUTED_CLASS_BAD_DIR) && mkdir -p $(ROUTED_CLASS_BAD_DIR)
	@echo "== routed path classes without a SPEF"
	@! $(MAKE) -s path-classes-routed FINAL_SPEF=$(ROUTED_CLASS_BAD_DIR)/missing.spef ROUTED_CLASS_DIR=$(ROUTED_CLASS_BAD_DIR)/no_spef \
	  > $(ROUTED_CLASS_BAD_DIR)/no_spef.log 2>&1 || { echo "path-classes-routed-bad: a missing SPEF passed"; exit 1; }
	@grep "path classes: no SPEF" $(ROUTED_CLASS_BAD_DIR)/no_spef.log
	@echo "== routed path classes on the first 2,000 nets of $(FINAL_SPEF)"
	@awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(FINAL_SPEF) > $(ROUTED_CLASS_BAD_DIR)/short.spef
	@! $(MAKE) -s path-classes-routed FINAL_SPEF=$(ROUTED_CLASS_BAD_DIR)/short.spef ROUTED_CLASS_DIR=$(ROUTED_CLASS_BAD_DIR)/short_spef \
	  > $(ROUTED_CLASS_BAD_DIR)/short_spef.log 2>&1 || { echo "path-classes-routed-bad: a short SPEF passed"; exit 1; }
	@grep "short.spef leaves [1-9][0-9]* driven nets without parasitics" $(ROUTED_CLASS_BAD_DIR)/short_spef.log
	@echo "== routed path classes with hold at the corner FS"
	@! $(MAKE) -s path-classes-routed HOLD_CLASS_CORNER=FS ROUTED_CLASS_DIR=$(ROUTED_CLASS_BAD_DIR)/corner \
	  > $(ROUTED_CLASS_BAD_DIR)/corner.log 2>&1 || { echo "path-classes-routed-bad: an unknown corner passed"; exit 1; }
	@grep "CLASS_CORNER must be SS, TT or FF, not FS" $(ROUTED_CLASS_BAD_DIR)/corner.log
	@[ "$$(cat $(ROUTED_CLASS_BAD_DIR)/corner/setup_$(SETUP_CLASS_CORNER)_func.status)" = 0 ] \
	  || { echo "path-classes-routed-bad: the setup session beside the unknown corner failed"; exit 1; }
	@! test -f $(ROUTED_CLASS_BAD_DIR)/corner/path_classes_routed.rpt \
	  || { echo "path-classes-routed-bad: a report was joined without its hold tables"; exit 1; }
	@echo "== joining a setup table cut short after the running sum"
	@mkdir -p $(ROUTED_CLASS_BAD_DIR)/short
	@sed '/^sram_gate_enable /,$$d' $(ROUTED_CLASS_BAD_DIR)/corner/setup_$(SETUP_CLASS_CORNER)_func/path_classes.rpt \
	  > $(ROUTED_CLASS_BAD_DIR)/short/setup.rpt
	@! $(call join_classes,$(ROUTED_CLASS_BAD_DIR)/short,$(ROUTED_CLASS_BAD_DIR)/short/setup.rpt) > $(ROUTED_CLASS_BAD_DIR)/short.log 2>&1 \
	  || { echo "path-classes-routed-bad: a table cut short passed"; exit 1; }
	@grep "FAIL, .* has no row for sram_gate_enable" $(ROUTED_CLASS_BAD_DIR)/short.log
	@echo "== joining the setup table with a missing hold table"
	@! $(call join_classes,$(ROUTED_CLASS_BAD_DIR)/short,$(ROUTED_CLASS_BAD_DIR)/corner/setup_$(SETUP_CLASS_CORNER)_func/path_classes.rpt \
	  $(ROUTED_CLASS_BAD_DIR)/corner/hold_FS_func/path_classes.rpt) > $(ROUTED_CLASS_BAD_DIR)/missing.log 2>&1 \
	  || { echo "path-classes-routed-bad: a missing table passed"; exit 1; }
	@grep "FAIL, .*hold_FS_func/path_classes.rpt is missing" $(ROUTED_CLASS_BAD_DIR)/missing.log
	@echo "path-classes-routed-bad: every broken input failed and the setup session passed, as they must"

# SLVT cells and hold cells on the same endpoints, from the worst setup path at
# SS and the worst hold path at FF. Each corner is read in a session of its
# own, the two side by side on two threads each, and the tables are joined.
SLVT_HOLD = $(OPENROAD) -no_init -no_splash -exit checks/slvt_hold.tcl
SLVT_HOLD_DIR ?= $(CHECKS_DIR)/slvt_hold

.PHONY: slvt-hold slvt-hold-bad

slvt-hold:
	@mkdir -p $(SLVT_HOLD_DIR)
	@rm -f $(SLVT_HOLD_DIR)/paths_*.tsv $(SLVT_HOLD_DIR)/*.status
	@echo "== worst setup and hold path of every endpoint at SS and at FF"
	@for corner in SS FF; do \
	  { CORNER=$$corner DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) SLVT_HOLD_DIR=$(SLVT_HOLD_DIR) FLOW_THREADS=2 \
	    $(SLVT_HOLD) > $(SLVT_HOLD_DIR)/$$corner.log 2>&1; echo $$? > $(SLVT_HOLD_DIR)/$$corner.status; } & \
	done; wait
	@for corner in SS FF; do \
	  grep '^slvt hold' $(SLVT_HOLD_DIR)/$$corner.log; \
	  [ "$$(cat $(SLVT_HOLD_DIR)/$$corner.status)" = 0 ] || { echo "slvt-hold: FAIL at $$corner"; exit 1; }; \
	done
	@echo "== SLVT cells and hold cells on the same endpoints"
	@{ STEP=join SLVT_HOLD_DIR=$(SLVT_HOLD_DIR) $(SLVT_HOLD) 2>&1; echo $$? > $(SLVT_HOLD_DIR)/join.status; } \
	  | tee $(SLVT_HOLD_DIR)/slvt_hold.rpt
	@[ "$$(cat $(SLVT_HOLD_DIR)/join.status)" = 0 ] || { echo "slvt-hold: FAIL"; exit 1; }
	@echo "slvt-hold: report in $(SLVT_HOLD_DIR)/slvt_hold.rpt"

# The report must fail without its layout, without its parasitics and
# without the table of one corner
SLVT_HOLD_BAD_DIR := $(BAD_DIR)/slvt_hold

slvt-hold-bad:
	@rm -rf $(SLVT_HOLD_BAD_DIR) && mkdir -p $(SLVT_HOLD_BAD_DIR)/no_parasitics
	@echo "== SLVT and hold report without a layout"
	@! CORNER=SS DEF=$(SLVT_HOLD_BAD_DIR)/missing.def SPEF_DIR=$(SPEF_DIR) SLVT_HOLD_DIR=$(SLVT_HOLD_BAD_DIR) \
	  $(SLVT_HOLD) > $(SLVT_HOLD_BAD_DIR)/missing_layout.log 2>&1 || { echo "slvt-hold-bad: a missing layout passed"; exit 1; }
	@grep "FAIL" $(SLVT_HOLD_BAD_DIR)/missing_layout.log
	@echo "== SLVT and hold report without a SPEF"
	@! CORNER=FF DEF=$(FINAL_DEF) SPEF_DIR=$(SLVT_HOLD_BAD_DIR)/no_parasitics SLVT_HOLD_DIR=$(SLVT_HOLD_BAD_DIR) \
	  $(SLVT_HOLD) > $(SLVT_HOLD_BAD_DIR)/missing_parasitics.log 2>&1 || { echo "slvt-hold-bad: a missing SPEF passed"; exit 1; }
	@grep "FAIL" $(SLVT_HOLD_BAD_DIR)/missing_parasitics.log
	@echo "== joining without the SS table"
	@! STEP=join SLVT_HOLD_DIR=$(SLVT_HOLD_BAD_DIR) $(SLVT_HOLD) > $(SLVT_HOLD_BAD_DIR)/missing_table.log 2>&1 \
	  || { echo "slvt-hold-bad: a missing table passed"; exit 1; }
	@grep "FAIL" $(SLVT_HOLD_BAD_DIR)/missing_table.log
	@echo "slvt-hold-bad: every broken input failed, as it must"

# DRC windows that the sign-off draws judged. The deck runs on a fifth of the
# die's windows in each draw, so list the draws' folders in order in
# DRC_DRAWS, each as FOLDER or LABEL=FOLDER, such as those of
# signoff run ... --only drc --seed N --out FOLDER. The table of windows
# goes to windows.rpt in DRC_WINDOWS_DIR.
DRC_DRAWS ?= build/signoff/full
RELEASE_GDS ?= $(LAYOUT_DIR)/final.gds
DRC_WINDOW_GRID ?= 44x12
DRC_WINDOWS_DIR := $(CHECKS_DIR)/drc_windows
DRC_WINDOWS = $(PYTHON) checks/drc_windows.py --def $(FINAL_DEF) --gds $(RELEASE_GDS) --grid $(DRC_WINDOW_GRID) \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

.PHONY: drc-windows drc-windows-bad

drc-windows:
	@mkdir -p $(DRC_WINDOWS_DIR)
	@{ $(DRC_WINDOWS) --out $(DRC_WINDOWS_DIR) $(DRC_DRAWS) 2>&1; echo $$? > $(DRC_WINDOWS_DIR)/drc_windows.status; } \
	  | tee $(DRC_WINDOWS_DIR)/drc_windows.log
	@[ "$$(cat $(DRC_WINDOWS_DIR)/drc_windows.status)" = 0 ] || { echo "drc-windows: FAIL"; exit 1; }
	@echo "drc-windows: PASS"

# The listing must fail on a draw without its report, on a draw without one
# window's log and on a draw of another GDS. Each copy takes the first draw's
# report and links its window files. A draw whose report records no GDS is
# compared with the earlier draws, so it must also fail when one of its
# clips differs from theirs on the same window.
DRC_WINDOWS_BAD_DIR := $(DRC_WINDOWS_DIR)/bad
DRC_FIRST_DRAW = $(lastword $(subst =, ,$(firstword $(DRC_DRAWS))))

# $(call drc_draw_copy,CASE,LEFT_OUT)
define drc_draw_copy
rm -rf $(DRC_WINDOWS_BAD_DIR)/$(1) && mkdir -p $(DRC_WINDOWS_BAD_DIR)/$(1)/drc
test -f $(DRC_FIRST_DRAW)/report.json || { echo "drc-windows-bad: $(DRC_FIRST_DRAW)/report.json is missing"; exit 1; }
cp $(DRC_FIRST_DRAW)/report.json $(DRC_WINDOWS_BAD_DIR)/$(1)/
ln -s $(abspath $(wildcard $(DRC_FIRST_DRAW)/drc/window*.gds $(DRC_FIRST_DRAW)/drc/window*.log)) $(DRC_WINDOWS_BAD_DIR)/$(1)/drc/
mkdir -p $(DRC_WINDOWS_BAD_DIR)/$(1)/layout && ln -s $(abspath $(DRC_FIRST_DRAW)/layout/final.def) $(DRC_WINDOWS_BAD_DIR)/$(1)/layout/
rm -f $(addprefix $(DRC_WINDOWS_BAD_DIR)/$(1)/,$(2))
endef

# Run the listing on a copy after the earlier draws given, which must fail
# with the message given
# $(call drc_windows_bad_run,CASE,MESSAGE,EARLIER_DRAWS)
define drc_windows_bad_run
! $(DRC_WINDOWS) --out $(DRC_WINDOWS_BAD_DIR)/$(1) $(3) $(1)=$(DRC_WINDOWS_BAD_DIR)/$(1) > $(DRC_WINDOWS_BAD_DIR)/$(1).log 2>&1 \
  || { tail -n 5 $(DRC_WINDOWS_BAD_DIR)/$(1).log; echo "drc-windows-bad: the $(1) draw passed"; exit 1; }
grep "drc-windows: FAIL, $(2)" $(DRC_WINDOWS_BAD_DIR)/$(1).log \
  || { tail -n 5 $(DRC_WINDOWS_BAD_DIR)/$(1).log; echo "drc-windows-bad: the $(1) draw did not fail with '$(2)'"; exit 1; }
endef

drc-windows-bad:
	@echo "== DRC windows of a copy of $(DRC_FIRST_DRAW) without report.json"
	@$(call drc_draw_copy,no_report,report.json)
	@$(call drc_windows_bad_run,no_report,draw no_report: no report.json in )
	@echo "== DRC windows of a copy of $(DRC_FIRST_DRAW) without drc/window5.log"
	@$(call drc_draw_copy,no_log,drc/window5.log)
	@$(call drc_windows_bad_run,no_log,draw no_log: .*/window5.log is missing)
	@echo "== DRC windows of a copy of $(DRC_FIRST_DRAW) whose report names another final.gds"
	@$(call drc_draw_copy,other_gds,)
	@other=$$(printf 'another layout' | sha256sum | cut -c1-64); \
	  sed -i -E "s/(\"[^\"]*final\\.gds\": \")[0-9a-f]{64}\"/\1$$other\"/" $(DRC_WINDOWS_BAD_DIR)/other_gds/report.json
	@! cmp -s $(DRC_FIRST_DRAW)/report.json $(DRC_WINDOWS_BAD_DIR)/other_gds/report.json \
	  || { echo "drc-windows-bad: the GDS checksum was not changed"; exit 1; }
	@$(call drc_windows_bad_run,other_gds,draw other_gds was drawn on another GDS)
	@echo "== DRC windows of $(DRC_FIRST_DRAW) and a copy that records no GDS, with one shape of window0.gds drawn twice"
	@$(call drc_draw_copy,changed_clip,drc/window0.gds)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {key: value for key, value in report["inputs"].items() if not key.endswith("final.gds")}; \
	  json.dump(report, open(sys.argv[1], "w"), indent=1)' $(DRC_WINDOWS_BAD_DIR)/changed_clip/report.json
	@$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(19, 0)); shapes.insert(next(shapes.each()).polygon); \
	  layout.write(sys.argv[2])' $(DRC_FIRST_DRAW)/drc/window0.gds $(DRC_WINDOWS_BAD_DIR)/changed_clip/drc/window0.gds
	@$(call drc_windows_bad_run,changed_clip,draw changed_clip records no final.gds input$(comma) and its window0.gds differs,$(firstword $(DRC_DRAWS)))
	@echo "== DRC windows of a copy that records no GDS and holds another final DEF"
	@$(call drc_draw_copy,other_def,layout/final.def)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {key: value for key, value in report["inputs"].items() if not key.endswith("final.gds")}; \
	  json.dump(report, open(sys.argv[1], "w"), indent=1)' $(DRC_WINDOWS_BAD_DIR)/other_def/report.json
	@echo "DESIGN other ;" > $(DRC_WINDOWS_BAD_DIR)/other_def/layout/final.def
	@$(call drc_windows_bad_run,other_def,draw other_def was drawn on another layout: its final DEF has sha256,$(firstword $(DRC_DRAWS)))
	@echo "drc-windows-bad: every broken draw failed, as it must"
