# Hand-off views

VIEW_DIR ?= $(BUILD)/views
VIEW_WORK ?= $(PNR_DIR)/views
VIEW_THREADS ?= 1
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LAYOUT_DESIGN)_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(LAYOUT_DESIGN)_$(mode).sdc)
VIEW_FILES = $(VIEW_DIR)/$(LAYOUT_DESIGN).gds $(VIEW_DIR)/$(LAYOUT_DESIGN).lef $(VIEW_DIR)/$(LAYOUT_DESIGN)_pins.rpt \
  $(VIEW_LIBS) $(VIEW_DIR)/$(LAYOUT_DESIGN).v $(VIEW_DIR)/$(LAYOUT_DESIGN).spef $(VIEW_SDCS) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/check_sdc_$(mode)_$(corner).log)) \
  $(VIEW_DIR)/scan_chains.json $(VIEW_DIR)/$(LAYOUT_DESIGN)_scan.txt
VIEW_CONSTRAINTS = constraints/func.sdc constraints/shift.sdc
VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views view-reports views-bad check-abstract-bad check-view-sdc-bad scan-chains-bad view-reports-bad

views: $(VIEW_FILES)

# Constraints for the timing views, without the input driver
# The driver's delay would otherwise be counted into every arc of the view.
$(VIEW_WORK)/timing_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	grep -v "^set_driving_cell" $< > $@

# Timing views of both modes, one session a corner, and the abstract
# $(1) corner, $(2) files written
define view_corner_rule
$(2) &: $$(call stamp,views_$(1),flow/lib/views.tcl $(VIEW_CONSTRAINTS) $(PNR_DIR)/10_final.odb) \
  $(VIEW_WORK)/timing_func.sdc $(VIEW_WORK)/timing_shift.sdc
	$$(call layout_stage,views_$(1),flow/lib/views.tcl,$(VIEW_ENV) VIEW_STEP=$(1) \
	  VIEW_FUNC_SDC=$(VIEW_WORK)/timing_func.sdc VIEW_SHIFT_SDC=$(VIEW_WORK)/timing_shift.sdc)
endef
$(eval $(call view_corner_rule,slow,$(VIEW_DIR)/$(LAYOUT_DESIGN)_func_slow.lib $(VIEW_DIR)/$(LAYOUT_DESIGN)_shift_slow.lib $(VIEW_WORK)/$(LAYOUT_DESIGN).raw.lef))
$(eval $(call view_corner_rule,fast,$(VIEW_DIR)/$(LAYOUT_DESIGN)_func_fast.lib $(VIEW_DIR)/$(LAYOUT_DESIGN)_shift_fast.lib))

# Constraints of both modes as plain SDC, from the routed layout
$(VIEW_SDCS) &: $(call stamp,views_constraints,flow/lib/views.tcl $(VIEW_CONSTRAINTS) $(PNR_DIR)/10_final.odb)
	$(call layout_stage,views_constraints,flow/lib/views.tcl,$(VIEW_ENV) VIEW_STEP=constraints \
	  VIEW_FUNC_SDC=constraints/func.sdc VIEW_SHIFT_SDC=constraints/shift.sdc)

# Read each mode's constraints alone on the routed netlist, at each corner
# $(1) netlist, $(2) constraints, $(3) corner, $(4) log
check_sdc_run = DESIGN=$(LAYOUT_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(VIEW_WORK)/check_sdc \
  CHECK_NETLIST=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) VIEW_THREADS=$(VIEW_THREADS) $(PNR) flow/lib/check_sdc.tcl > $(4) 2>&1

# $(1) mode, $(2) corner
define view_sdc_check_rule
$(VIEW_WORK)/check_sdc_$(1)_$(2).log: $(VIEW_DIR)/$(LAYOUT_DESIGN)_$(1).sdc $(VIEW_DIR)/$(LAYOUT_DESIGN).v flow/lib/check_sdc.tcl
	@echo "Checking $$< alone on the routed netlist at the $(2) corner"
	@if $$(call check_sdc_run,$(VIEW_DIR)/$(LAYOUT_DESIGN).v,$$<,$(2),$$@.part); then \
	  grep -E "^Untimed|^view constraints" $$@.part; mv $$@.part $$@; \
	else \
	  grep -E "^FAIL|^view constraints" $$@.part | head -20; echo "FAIL: see $$@.part"; exit 1; fi
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_check_rule,$(mode),$(corner)))))

check-view-sdc-bad: $(VIEW_DIR)/$(LAYOUT_DESIGN).v
	@mkdir -p $(VIEW_WORK)
	@echo "Checking tests/cases/view_constraints_bad.sdc, which must fail"
	@if $(call check_sdc_run,$(VIEW_DIR)/$(LAYOUT_DESIGN).v,tests/cases/view_constraints_bad.sdc,slow,$(VIEW_WORK)/check_sdc_bad.log); then \
	  echo "FAIL: the check passed bad constraints"; exit 1; \
	elif grep -q "unconstrained endpoint" $(VIEW_WORK)/check_sdc_bad.log && grep -q "sign-off" $(VIEW_WORK)/check_sdc_bad.log; then \
	  grep -E "^FAIL" $(VIEW_WORK)/check_sdc_bad.log | head -4; echo "PASS: the check rejected the bad constraints"; \
	else \
	  tail -20 $(VIEW_WORK)/check_sdc_bad.log; echo "FAIL: the bad constraints failed without the expected report"; exit 1; fi

# Abstract with supply pins under the bumps, checked by reading it back
# The block draws nothing on Pad. Its obstruction there came from the notch's
# blockage alone and would bar the top's bumps, so Pad stays open.
VIEW_SUPPLY_LAYER = M9

$(VIEW_DIR)/$(LAYOUT_DESIGN).lef: $(VIEW_WORK)/$(LAYOUT_DESIGN).raw.lef $(PNR_DIR)/3_pdn.bumps flow/abstract_lef.py
	$(PYTHON) flow/abstract_lef.py --lef $< --bumps $(PNR_DIR)/3_pdn.bumps --notch $(LAYOUT_NOTCH) \
	  --supply-layer $(VIEW_SUPPLY_LAYER) --keep-open Pad --out $@

# Notch corner as the floorplan snapped it, from the routed DEF's placement blockage
LAYOUT_NOTCH = $(shell grep -m1 -o 'PLACEMENT RECT . [0-9]* [0-9]*' $(PNR_DIR)/10_final.def | awk '{print $$4 / 1000 "," $$5 / 1000}')

# $(1) abstract, $(2) report
check_abstract_run = DESIGN=$(LAYOUT_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(VIEW_WORK)/check_abstract \
  ABSTRACT_LEF=$(1) ABSTRACT_NETLIST=$(VIEW_DIR)/$(LAYOUT_DESIGN).v ABSTRACT_BUMPS=$(PNR_DIR)/3_pdn.bumps \
  ABSTRACT_NOTCH=$(LAYOUT_NOTCH) ABSTRACT_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) ABSTRACT_REPORT=$(2) $(PNR) flow/lib/check_abstract.tcl

$(VIEW_DIR)/$(LAYOUT_DESIGN)_pins.rpt: $(VIEW_DIR)/$(LAYOUT_DESIGN).lef $(VIEW_DIR)/$(LAYOUT_DESIGN).v flow/lib/check_abstract.tcl
	@mkdir -p $(VIEW_WORK)
	set -o pipefail; $(call check_abstract_run,$<,$@.part) 2>&1 | tee $(VIEW_WORK)/check_abstract.log | grep -E "^abstract|^FAIL"
	mv $@.part $@

check-abstract-bad: $(VIEW_DIR)/$(LAYOUT_DESIGN).v
	@mkdir -p $(VIEW_WORK)
	@echo "Checking tests/cases/abstract_bad.lef, which must fail"
	@if $(call check_abstract_run,tests/cases/abstract_bad.lef,$(VIEW_WORK)/abstract_bad.rpt) > $(VIEW_WORK)/check_abstract_bad.log 2>&1; then \
	  echo "FAIL: the check passed a bad abstract"; exit 1; \
	elif grep -q "^FAIL pin .* missing" $(VIEW_WORK)/check_abstract_bad.log && grep -q "^FAIL pin .* on the" $(VIEW_WORK)/check_abstract_bad.log; then \
	  grep -E "^FAIL|^abstract" $(VIEW_WORK)/check_abstract_bad.log | head -6; echo "PASS: the check rejected the bad abstract"; \
	else \
	  tail -20 $(VIEW_WORK)/check_abstract_bad.log; echo "FAIL: the bad abstract failed without the expected report"; exit 1; fi

# Layout, netlist and parasitics as the final stage wrote them
$(VIEW_DIR)/$(LAYOUT_DESIGN).gds: $(PNR_DIR)/10_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(LAYOUT_DESIGN).v: $(PNR_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(PNR_DIR)/10_final.v $@

$(VIEW_DIR)/$(LAYOUT_DESIGN).spef: $(PNR_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(PNR_DIR)/10_final.spef $@

# Scan chains, as the stitch wrote them and as text
$(VIEW_DIR)/scan_chains.json: $(PNR_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(PNR_DIR)/scan_chains.json $@

$(VIEW_DIR)/$(LAYOUT_DESIGN)_scan.txt: $(VIEW_DIR)/scan_chains.json flow/scan_chains.py
	$(PYTHON) flow/scan_chains.py --chains $< --out $@

scan-chains-bad:
	@mkdir -p $(VIEW_WORK)
	@echo "Checking tests/cases/scan_chains_bad.json, which must fail"
	@if $(PYTHON) flow/scan_chains.py --chains tests/cases/scan_chains_bad.json --out $(VIEW_WORK)/scan_bad.txt \
	    > $(VIEW_WORK)/scan_chains_bad.log 2>&1; then \
	  echo "FAIL: a chain whose length disagrees with its flops was described"; exit 1; \
	elif grep -q "gives length" $(VIEW_WORK)/scan_chains_bad.log; then \
	  cat $(VIEW_WORK)/scan_chains_bad.log; echo "PASS: the inconsistent chains were rejected"; \
	else \
	  cat $(VIEW_WORK)/scan_chains_bad.log; echo "FAIL: the inconsistent chains failed without the expected report"; exit 1; fi

# IR drop and hold of each sign-off variant, excerpted from its run folder
# The sign-off runs come after the views in make signoff, so run this once
# they have finished.
VIEW_SIGNOFF_DIR ?= $(BUILD)/signoff

view-reports:
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) flow/view_reports.py --run $(VIEW_SIGNOFF_DIR)/$(LAYOUT_DESIGN)-func --out $(VIEW_DIR)
	$(PYTHON) flow/view_reports.py --run $(VIEW_SIGNOFF_DIR)/$(LAYOUT_DESIGN)-shift --out $(VIEW_DIR)

view-reports-bad:
	@mkdir -p $(VIEW_WORK)/reports_bad
	@echo "Checking tests/cases/view_reports_bad, which must fail"
	@if $(PYTHON) flow/view_reports.py --run tests/cases/view_reports_bad --out $(VIEW_WORK)/reports_bad \
	    > $(VIEW_WORK)/view_reports_bad.log 2>&1; then \
	  echo "FAIL: the reports were written from an incomplete run"; exit 1; \
	elif grep -q "missing" $(VIEW_WORK)/view_reports_bad.log; then \
	  grep "missing" $(VIEW_WORK)/view_reports_bad.log | head -3; echo "PASS: the incomplete run was rejected"; \
	else \
	  cat $(VIEW_WORK)/view_reports_bad.log; echo "FAIL: the incomplete run failed without the expected report"; exit 1; fi

views-bad: check-abstract-bad check-view-sdc-bad scan-chains-bad view-reports-bad
