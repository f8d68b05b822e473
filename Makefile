# ACTON-MCE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 4
PYTHON ?= python3

RTL := $(sort $(filter-out rtl/sim/%,$(wildcard rtl/*.sv)))
RTL_SIM := $(sort $(wildcard rtl/sim/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
SIGNOFF_CONFIG := signoff/acton_mce.toml

.PHONY: help model bench bench-channels cases synth equiv ci ci-function ci-channels ci-flow ci-early check-placed check-placed-bad signoff release FORCE
FORCE:

help:
	@echo "make ci          the landing checks (README, Verification)"
	@echo "make model       protocol models (not in CI)"
	@echo "make bench       testbench runs in the simulator"
	@echo "make bench-channels  the channel arbitration and link credit tests alone"
	@echo "make synth       synthesis at the slow corner"
	@echo "make place       floorplan, scan, grid and placement"
	@echo "make gds         clock tree, routing and the GDS"
	@echo "make views       hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC"
	@echo "make checks      Vt mix, clock tree and four-state reset checks"
	@echo "make checks-bad  the same checks on their bad cases, which must fail"
	@echo "make signoff     every stage to GDS, the project's checks and both sign-off runs"
	@echo "make release     both sign-off runs with the release bars, after make signoff"
	@echo "make proof-readout  proof of the N2H read-out's pop rule"
	@echo "make proof-skid-reset proof-record-reset  proofs that two lost resets change nothing at the ports"
	@echo "make proof-link-credit  proof of the link port's request credit rule"

# Content stamp of a stage's inputs
# A stage reruns when the content of its inputs changes, not their dates.
# $(1) stamp name, $(2) input files
define stamp_rule
$(BUILD)/stamps/$(1).sha: FORCE $(2)
	@flow/stamp.sh $$@ $(2)
endef
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(BUILD)/stamps/$(1).sha

# Tool commands and recipes
include tools/tools.mk

# Layout stages
include flow/flow.mk
include flow/views.mk

# Project checks beyond sign-off
include checks/checks.mk

# Formal proofs
include tests/formal/formal.mk

# Protocol models, outside CI
model:
	model/run_models.sh

# Testbench vectors and runs
cases:
	$(PYTHON) tests/gen_cases.py

bench:
	tests/run_bench.sh

bench-channels:
	tests/run_bench.sh channels

# Landing checks
ci: ci-function ci-flow ci-channels check-signoff-status proof-skid-reset proof-record-reset proof-link-credit

ci-channels:
	BENCH_BUILD=$(BUILD)/bench-ci tests/run_bench.sh channels

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

ci-flow: place check-placed check-placed-bad equiv-layout check-floorplan check-floorplan-bad ci-early

ci-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def -j $(THREADS) --out $(BUILD)/signoff/ci-early

# Placed design against its constraints, macros and supplies
CHECK_PLACED_ENV = DESIGN=$(LAYOUT_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(BUILD)/check_placed \
  CHECK_DB=$(PNR_DIR)/6_place.odb

check-placed: $(PNR_DIR)/6_place.odb
	@mkdir -p $(BUILD)/check_placed
	set -o pipefail; $(CHECK_PLACED_ENV) SDC=constraints/func.sdc $(PNR) flow/lib/check_placed.tcl 2>&1 \
	  | tee $(BUILD)/check_placed/func.log | grep -E "^FAIL|^placed design check"
	set -o pipefail; $(CHECK_PLACED_ENV) SDC=constraints/shift.sdc $(PNR) flow/lib/check_placed.tcl 2>&1 \
	  | tee $(BUILD)/check_placed/shift.log | grep -E "^FAIL|^placed design check"

# The bad constraints must fail, or the check proves nothing
check-placed-bad: $(PNR_DIR)/6_place.odb
	@mkdir -p $(BUILD)/check_placed
	@echo "Checking tests/cases/check_placed_bad.sdc, which must fail"
	@if $(CHECK_PLACED_ENV) SDC=tests/cases/check_placed_bad.sdc $(PNR) flow/lib/check_placed.tcl \
	    > $(BUILD)/check_placed/bad.log 2>&1; then \
	  echo "FAIL: the check passed bad constraints"; exit 1; \
	elif grep -q "not found" $(BUILD)/check_placed/bad.log && grep -q "unconstrained endpoint" $(BUILD)/check_placed/bad.log; then \
	  echo "PASS: the check rejected the bad constraints"; \
	else \
	  tail -20 $(BUILD)/check_placed/bad.log; echo "FAIL: the bad constraints failed without the expected report"; exit 1; fi

# Every stage, the project's checks and their bad cases, and the sign-off
# runs of both IR-drop variants, which write their figures to the record
# In run signoff-2 (12 cores each) a run peaked at 36.1 GB 632 s in, of which
# its own process held 22.4 GB to its end. Its heavy groups (mutants, rtl,
# gatesim, drc) had passed by 1,270 s, and after the ir group (2,160 s) only
# the timing audits ran, up to 9.3 GB, for another 1.8 hours. The second run
# therefore starts once the first has passed its drc group, and swap takes
# the first run's idle process while the two overlap (about 36 GB and 33 GB).
SIGNOFF_FIRST_JOBS ?= 12
SIGNOFF_SECOND_JOBS ?= 12
SIGNOFF_SECOND_AFTER ?= drc
SIGNOFF_MEMORY_GB ?= 72
SIGNOFF_RUNS = SIGNOFF_FIRST=func SIGNOFF_SECOND=shift \
  SIGNOFF_FIRST_JOBS=$(SIGNOFF_FIRST_JOBS) SIGNOFF_SECOND_JOBS=$(SIGNOFF_SECOND_JOBS) \
  SIGNOFF_SECOND_AFTER=$(SIGNOFF_SECOND_AFTER) SIGNOFF_MEMORY_GB=$(SIGNOFF_MEMORY_GB)

signoff: gds $(PNR_DIR)/power_sources.toml checks checks-bad check-floorplan check-floorplan-bad proof-readout \
  proof-skid-reset proof-record-reset proof-link-credit check-signoff-status
	$(SIGNOFF_RUNS) SIGNOFF_RECORD=1 flow/signoff_runs.sh $(SIGNOFF_CONFIG) $(BUILD)/signoff
	$(MAKE) check-sram-power

# Release bars on the final database, after make signoff
release: gds $(PNR_DIR)/power_sources.toml
	$(SIGNOFF_RUNS) SIGNOFF_RELEASE=1 flow/signoff_runs.sh $(SIGNOFF_CONFIG) $(BUILD)/release
