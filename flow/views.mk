# Hand-off views

# Layout, abstract, timing views by corner, netlist, parasitics and constraints
# The timing views come from constraints without the input driver, because
# the driver's delay would otherwise be counted into every arc of the view.
VIEW_DIR ?= $(BUILD)/views
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEW_DIR)/$(LAYOUT_DESIGN).gds $(VIEW_DIR)/$(LAYOUT_DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LAYOUT_DESIGN)_$(corner).lib) \
  $(VIEW_DIR)/$(LAYOUT_DESIGN).v $(VIEW_DIR)/$(LAYOUT_DESIGN).spef \
  $(VIEW_DIR)/$(LAYOUT_DESIGN)_func.sdc $(VIEW_DIR)/$(LAYOUT_DESIGN)_shift.sdc

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/view_func.sdc: $(LAYOUT_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_DIR)/$(LAYOUT_DESIGN)_slow.lib $(VIEW_DIR)/$(LAYOUT_DESIGN).lef &: $(call stamp,views_slow,flow/lib/views.tcl $(LAYOUT_SDC) $(PNR_DIR)/10_final.odb) $(VIEW_DIR)/view_func.sdc
	$(call layout_stage,views_slow,flow/lib/views.tcl,VIEW_CORNER=slow VIEW_SDC=$(VIEW_DIR)/view_func.sdc VIEW_DIR=$(VIEW_DIR))

$(VIEW_DIR)/$(LAYOUT_DESIGN)_fast.lib: $(call stamp,views_fast,flow/lib/views.tcl $(LAYOUT_SDC) $(PNR_DIR)/10_final.odb) $(VIEW_DIR)/view_func.sdc
	$(call layout_stage,views_fast,flow/lib/views.tcl,VIEW_CORNER=fast VIEW_SDC=$(VIEW_DIR)/view_func.sdc VIEW_DIR=$(VIEW_DIR))

$(VIEW_DIR)/$(LAYOUT_DESIGN).gds: $(PNR_DIR)/10_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(LAYOUT_DESIGN).v: $(PNR_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(PNR_DIR)/10_final.v $@

$(VIEW_DIR)/$(LAYOUT_DESIGN).spef: $(PNR_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(PNR_DIR)/10_final.spef $@

$(VIEW_DIR)/$(LAYOUT_DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@
