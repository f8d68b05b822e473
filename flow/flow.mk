# Layout stages

PNR_DIR ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/syn/acton_mce.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
# The flow scripts and the platform views of the installed tools
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_DESIGN = acton_mce
LAYOUT_BLOCK = flow/$(LAYOUT_DESIGN)
LAYOUT_COMMON = flow/lib/setup.tcl $(LAYOUT_BLOCK)/setup.tcl $(LAYOUT_SDC)
LAYOUT_SCAN = flow/lib/scan_stage.tcl $(LAYOUT_BLOCK)/scan.tcl
LAYOUT_ENV = DESIGN=$(LAYOUT_DESIGN) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR)

# Run one stage script, keeping its log
define layout_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "Running $(1)"
	set -o pipefail; $(LAYOUT_ENV) $(3) $(PNR) $(2) 2>&1 | tee $(PNR_DIR)/logs/$(1).log
endef

.PHONY: floorplan pdn global-place place layout-picture check-floorplan check-floorplan-bad

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
global-place: $(PNR_DIR)/4_gplace.odb
place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/1_floorplan.odb: $(call stamp,1_floorplan,flow/lib/floorplan.tcl $(LAYOUT_BLOCK)/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST))
	$(call layout_stage,1_floorplan,flow/lib/floorplan.tcl)

$(PNR_DIR)/2_scan_swap.odb: $(call stamp,2_scan_swap,flow/lib/scan_swap.tcl $(LAYOUT_SCAN) $(LAYOUT_COMMON) $(PNR_DIR)/1_floorplan.odb)
	$(call layout_stage,2_scan_swap,flow/lib/scan_stage.tcl,SCAN_STEP=swap)

$(PNR_DIR)/3_pdn.odb: $(call stamp,3_pdn,flow/lib/pdn.tcl $(LAYOUT_COMMON) $(PNR_DIR)/2_scan_swap.odb)
	$(call layout_stage,3_pdn,flow/lib/pdn.tcl)

$(PNR_DIR)/4_gplace.odb: $(call stamp,4_gplace,flow/lib/global_place.tcl $(LAYOUT_COMMON) $(PNR_DIR)/3_pdn.odb)
	$(call layout_stage,4_gplace,flow/lib/global_place.tcl)

$(PNR_DIR)/5_scan_stitch.odb: $(call stamp,5_scan_stitch,flow/lib/scan_stitch.tcl $(LAYOUT_SCAN) $(LAYOUT_COMMON) $(PNR_DIR)/4_gplace.odb)
	$(call layout_stage,5_scan_stitch,flow/lib/scan_stage.tcl,SCAN_STEP=stitch)

$(PNR_DIR)/6_place.odb: $(call stamp,6_place,flow/lib/place.tcl $(LAYOUT_COMMON) $(PNR_DIR)/5_scan_stitch.odb)
	$(call layout_stage,6_place,flow/lib/place.tcl)

# Feed points of the bumps for sign-off
# The committed copy feeds the sign-off configuration, which compares it with a fresh one.
$(PNR_DIR)/power_sources.toml: flow/power_sources.py $(PNR_DIR)/3_pdn.odb
	$(PYTHON) flow/power_sources.py $(PNR_DIR)/3_pdn.bumps $(PNR_DIR)/3_pdn.def > $@

signoff/bumps.toml: $(PNR_DIR)/power_sources.toml
	cp $< $@

# Picture of the placed layout for the README, drawn at full size and shrunk
layout-picture: $(PNR_DIR)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/6_place.def \
	  LAYOUT_PICTURE=$(PNR_DIR)/layout_full.png $(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(PNR_DIR)/layout_full.png -resize 600x600 -colors 16 doc/layout.png

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --settings $(LAYOUT_BLOCK)/setup.tcl \
  --lef-dir $(PLATFORM_DIR)/lef

check-floorplan: $(PNR_DIR)/6_place.odb
	$(FLOORPLAN_CHECK) --def $(PNR_DIR)/6_place.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
	  --chains $(PNR_DIR)/scan_chains.json

# Floorplan, utilization and chains of the routed design
check-floorplan-final: $(PNR_DIR)/10_final.odb
	$(FLOORPLAN_CHECK) --def $(PNR_DIR)/10_final.def --floorplan-def $(PNR_DIR)/1_floorplan.def \
	  --chains $(PNR_DIR)/scan_chains.json

# The bad case must fail, or the check proves nothing
check-floorplan-bad:
	@echo "Checking tests/cases/floorplan_bad.def, which must fail"
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def; then \
	  echo "FAIL: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "PASS: the check rejected the bad floorplan"; fi

# Clock tree, routing and final stages

LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_LATE = $(LAYOUT_COMMON) $(LAYOUT_BLOCK)/scan.tcl $(LAYOUT_SHIFT_SDC)
LAYOUT_LATE_ENV = SHIFT_SDC=$(LAYOUT_SHIFT_SDC)

.PHONY: cts global-route route eco final gds final-picture

cts: $(PNR_DIR)/7_cts.odb
global-route: $(PNR_DIR)/8_grt.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/9_eco.odb
final: $(PNR_DIR)/10_final.odb
gds: $(PNR_DIR)/10_final.gds

$(PNR_DIR)/7_cts.odb: $(call stamp,7_cts,flow/lib/cts.tcl $(LAYOUT_BLOCK)/clock.tcl $(LAYOUT_LATE) $(PNR_DIR)/6_place.odb)
	$(call layout_stage,7_cts,flow/lib/cts.tcl,$(LAYOUT_LATE_ENV))

$(PNR_DIR)/8_grt.odb: $(call stamp,8_grt,flow/lib/route.tcl $(LAYOUT_LATE) $(PNR_DIR)/7_cts.odb)
	$(call layout_stage,8_grt,flow/lib/route.tcl,$(LAYOUT_LATE_ENV) ROUTE_STEP=global)

$(PNR_DIR)/9_route.odb: $(call stamp,9_route,flow/lib/route.tcl $(LAYOUT_LATE) $(PNR_DIR)/8_grt.odb)
	$(call layout_stage,9_route,flow/lib/route.tcl,$(LAYOUT_LATE_ENV) ROUTE_STEP=detailed)

# Repair what the extracted routes still miss, or keep the routed database
$(PNR_DIR)/9_eco.odb: $(call stamp,9_eco,flow/lib/eco.tcl $(LAYOUT_BLOCK)/eco.tcl $(LAYOUT_LATE) $(PNR_DIR)/9_route.odb)
	$(call layout_stage,9_eco,flow/lib/eco.tcl,$(LAYOUT_LATE_ENV))

$(PNR_DIR)/10_final.odb: $(call stamp,10_final,flow/lib/finish.tcl $(LAYOUT_LATE) $(PNR_DIR)/9_eco.odb)
	$(call layout_stage,10_final,flow/lib/finish.tcl,$(LAYOUT_LATE_ENV))

# Merge the cells' layouts into the routed DEF
# The SRAMs have no layout in the kit and stay empty.
$(PNR_DIR)/10_final.gds: $(call stamp,10_final_gds,flow/merge_gds.py $(PNR_DIR)/10_final.odb)
	set -o pipefail; LAYOUT_DEF=$(PNR_DIR)/10_final.def LAYOUT_GDS=$@ \
	  LAYOUT_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LAYOUT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  LAYOUT_CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  LAYOUT_ALLOW_EMPTY="fakeram*" \
	  klayout -zz -r flow/merge_gds.py 2>&1 | tee $(PNR_DIR)/logs/10_final_gds.log

# Picture of the routed layout by unit, shrunk for the README
# The GUI is started offscreen, because without it the unit colours and
# labels are left out of the image.
FINAL_PICTURE ?= doc/layout.png
final-picture: $(PNR_DIR)/10_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/10_final.def \
	  LAYOUT_PICTURE=$(PNR_DIR)/10_final.png $(OPENROAD) -no_init -threads 1 -gui flow/picture.tcl
	convert $(PNR_DIR)/10_final.png -resize 600x600 -colors 16 -strip $(FINAL_PICTURE)
