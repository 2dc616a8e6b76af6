# Hand-off views of the routed block

VIEWS_DIR ?= build/$(DESIGN_NAME)/views
VIEWS_RUN_DIR = $(VIEWS_DIR)/run
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEWS_COMMON = flow/views.mk $(FLOW_COMMON)
FINAL_LAYOUT = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
export VIEWS_DIR

VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).lef $(VIEW_NAME)_pins.csv $(VIEW_NAME).spef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)
	@echo "views: all $(words $(VIEW_FILES)) views are in $(VIEWS_DIR)"

# The finishing stage extracts the wires after writing its database
$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb ;

# Run a script of the router, keep its log, and stop on its exit code
# $(call run_views,SCRIPT,LOG,SETTINGS)
define run_views
	@mkdir -p $(VIEWS_RUN_DIR)
	@echo "views: $(basename $(notdir $(2))) started"
	@start=$$(date +%s); \
	{ $(3) $(PNR_RUN) $(1) 2>&1; echo $$? > $(2).status; } | tee $(2) | grep -E '^views:|^\[ERROR|^Error' ; \
	echo "views: $(basename $(notdir $(2))) took $$(( $$(date +%s) - start )) s"; \
	exit $$(cat $(2).status)
endef

# Copy the layout and its parasitics
# The extraction rules have one corner, so one SPEF serves every timing view.
$(VIEW_NAME).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_NAME).spef: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlist, abstract and pin order
$(VIEW_NAME).v: $(LAYOUT_DIR)/final.odb flow/views.tcl $(VIEWS_COMMON)
	$(call run_views,flow/views.tcl,$(VIEWS_RUN_DIR)/views.log)

$(VIEW_NAME).lef $(VIEW_NAME)_pins.csv: $(VIEW_NAME).v ;

# Constraints of each mode, evaluated on the routed design
$(VIEW_NAME)_%.sdc: $(FINAL_LAYOUT) $(SDC_FILE) flow/views_sdc.tcl $(VIEWS_COMMON)
	$(call run_views,flow/views_sdc.tcl,$(VIEWS_RUN_DIR)/sdc_$*.log,LSE_MODE=$*)

# Constraints for the timing views without the driving cell, which the model
# would count into every arc of the block
MODEL_SDC = $(VIEWS_RUN_DIR)/model.sdc

$(MODEL_SDC): $(SDC_FILE) flow/views.mk
	@mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; }

# Timing view of each corner, each in a session with only that corner's cells.
# The SRAMs have only a typical view, which every corner reads.
corner_lib_files = $(subst _SS_,_$(1)_,$(LIB_FILES))

$(VIEW_NAME)_%.lib: $(FINAL_LAYOUT) $(MODEL_SDC) flow/views_timing.tcl $(VIEWS_COMMON)
	$(call run_views,flow/views_timing.tcl,$(VIEWS_RUN_DIR)/timing_$*.log,CORNER=$* VIEW_SDC=$(MODEL_SDC) LIB_FILES="$(call corner_lib_files,$*)")

# Check the views against the layout and the design's core period
CORE_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')
VIEWS_CHECK = CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(TCLSH) checks/views_check.tcl

views-check:
	$(VIEWS_CHECK) $(VIEWS_DIR) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def

# The check must fail on a dropped pin, a swapped corner, a cut view and a missing file
VIEWS_BAD_DIR = $(VIEWS_RUN_DIR)/bad
COMMA := ,

# $(call views_bad,CASE,DESCRIPTION,BREAK)
define views_bad
	@echo "check: $(2)"
	@rm -rf $(VIEWS_BAD_DIR)/$(1) && mkdir -p $(VIEWS_BAD_DIR)/$(1)
	@for file in $(abspath $(VIEW_FILES)); do ln -s $$file $(VIEWS_BAD_DIR)/$(1)/; done
	@cd $(VIEWS_BAD_DIR)/$(1) && $(3)
	@! $(VIEWS_CHECK) $(VIEWS_BAD_DIR)/$(1) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def > $(VIEWS_BAD_DIR)/$(1).log 2>&1 \
	  || { echo "check: $(1) passed"; exit 1; }
	@grep "check: FAIL" $(VIEWS_BAD_DIR)/$(1).log
endef

views-check-bad:
	$(call views_bad,pin,dropping lum_ready from the abstract,\
	  rm $(DESIGN_NAME).lef && sed '/^  PIN lum_ready$$/$(COMMA)/^  END lum_ready$$/d' $(abspath $(VIEW_NAME).lef) > $(DESIGN_NAME).lef)
	$(call views_bad,corner,giving the fast corner the slow view,\
	  rm $(DESIGN_NAME)_FF.lib && cp $(abspath $(VIEW_NAME)_SS.lib) $(DESIGN_NAME)_FF.lib)
	$(call views_bad,cut,cutting the typical view off before its cell,\
	  rm $(DESIGN_NAME)_TT.lib && sed '/^  cell /$(COMMA)$$d' $(abspath $(VIEW_NAME)_TT.lib) > $(DESIGN_NAME)_TT.lib)
	$(call views_bad,insertion,taking the clock tree paths out of the slow view,\
	  rm $(DESIGN_NAME)_SS.lib && sed '/clock_tree_path/d' $(abspath $(VIEW_NAME)_SS.lib) > $(DESIGN_NAME)_SS.lib)
	$(call views_bad,missing,leaving out the pin order,\
	  rm $(DESIGN_NAME)_pins.csv)
	@echo "check: every broken view failed, as it must"

