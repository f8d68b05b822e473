# Project checks beyond sign-off

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_LAYOUT_ENV = DESIGN=$(LAYOUT_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS)

.PHONY: checks checks-bad check-vt check-vt-bad check-clock-tree check-clock-tree-bad \
  check-reset-rtl check-reset-rtl-bad check-reset-netlist check-reset-netlist-bad \
  check-scan-shift check-scan-shift-bad check-sram-power check-sram-power-bad check-signoff-status \
  check-cycle-equal check-cycle-equal-bad

checks: check-vt check-clock-tree check-reset-rtl check-reset-netlist check-scan-shift check-floorplan-final \
  check-cycle-equal
checks-bad: check-vt-bad check-clock-tree-bad check-reset-rtl-bad check-reset-netlist-bad check-scan-shift-bad \
  check-sram-power-bad check-cycle-equal-bad

# Run a check that must fail on a bad case, and for the stated reason
# $(1) case, $(2) command, $(3) log name, $(4) text the failure must print
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "Checking $(1), which must fail"
	@if $(2) > $(CHECKS_DIR)/$(3).log 2>&1; then \
	  cat $(CHECKS_DIR)/$(3).log; echo "FAIL: the check passed $(1)"; exit 1; \
	elif grep -q "$(4)" $(CHECKS_DIR)/$(3).log; then \
	  grep "$(4)" $(CHECKS_DIR)/$(3).log | head -3; echo "PASS: the check rejected $(1)"; \
	else \
	  cat $(CHECKS_DIR)/$(3).log; echo "FAIL: $(1) failed without the expected report"; exit 1; fi
endef

# Vt mix of the netlist and the layout
VT_NETLIST ?= $(SYNTH_NETLIST)
VT_DEF ?= $(PNR_DIR)/10_final.def
VT_CHECK = $(PYTHON) checks/vt_mix.py

check-vt: $(VT_NETLIST) $(PNR_DIR)/10_final.odb
	$(VT_CHECK) --netlist $(VT_NETLIST)
	$(VT_CHECK) --def $(VT_DEF)

check-vt-bad:
	$(call expect_failure,tests/cases/vt_mix_slvt_heavy.v,$(VT_CHECK) --netlist tests/cases/vt_mix_slvt_heavy.v,vt_bad,FAIL SLVT is)

# Clock skew and insertion delay at both corners
CLOCK_TREE_DEF ?= $(PNR_DIR)/10_final.def
CLOCK_TREE_SPEF ?= $(PNR_DIR)/10_final.spef
CLOCK_TREE_DIR = $(CHECKS_DIR)/clock_tree

# $(1) layout, $(2) functional SDC, $(3) shift SDC, $(4) folder, $(5) corner, $(6) parasitics
clock_tree_run = $(CHECK_LAYOUT_ENV) PNR_DIR=$(4) CLOCK_TREE_CORNER=$(5) CLOCK_TREE_DEF=$(1) \
  CLOCK_TREE_SPEF=$(6) CLOCK_TREE_REPORT=$(4)/$(5).rpt SDC=$(2) SHIFT_SDC=$(3) \
  $(PNR) checks/clock_tree.tcl

check-clock-tree: $(PNR_DIR)/10_final.odb
	@mkdir -p $(CLOCK_TREE_DIR)
	set -o pipefail; $(call clock_tree_run,$(CLOCK_TREE_DEF),constraints/func.sdc,constraints/shift.sdc,$(CLOCK_TREE_DIR),slow,$(CLOCK_TREE_SPEF)) \
	  2>&1 | tee $(CLOCK_TREE_DIR)/slow.log | grep "^clock tree:\|^corner\|^slow"
	set -o pipefail; $(call clock_tree_run,$(CLOCK_TREE_DEF),constraints/func.sdc,constraints/shift.sdc,$(CLOCK_TREE_DIR),fast,$(CLOCK_TREE_SPEF)) \
	  2>&1 | tee $(CLOCK_TREE_DIR)/fast.log | grep "^clock tree:\|^corner\|^fast"

check-clock-tree-bad:
	@mkdir -p $(CLOCK_TREE_DIR)-bad
	$(call expect_failure,tests/cases/clock_tree_cut.def,$(call clock_tree_run,tests/cases/clock_tree_cut.def,tests/cases/clock_tree_cut_func.sdc,tests/cases/clock_tree_cut_shift.sdc,$(CLOCK_TREE_DIR)-bad,slow,),clock_tree_bad,reached by no clock)

# Four-state reset check on the RTL and on the netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BENCH = tests/reset_check/reset_check_tb.sv
RESET_MACROS = $(sort $(wildcard rtl/sim/fakeram*.sv))
RESET_PASS = reset check: PASS
RESET_UNKNOWN = is unknown

# $(1) folder, $(2) kind of run
reset_run = SIM="$(SIM)" THREADS=$(CHECK_THREADS) tools/four_state.sh $(1)/files.f reset_check_tb $(1)/sim.log $(2)
reset_netlist_sources = $(PYTHON) tests/reset_check/netlist_sources.py --netlist $(1) --bench $(RESET_BENCH) \
  --macros $(RESET_MACROS) --build $(2)

check-reset-rtl: $(RTL) $(RTL_SIM) $(RESET_BENCH)
	@mkdir -p $(CHECKS_DIR)/reset_rtl
	@printf '%s\n' $(RTL) $(RTL_SIM) $(RESET_BENCH) > $(CHECKS_DIR)/reset_rtl/files.f
	$(call reset_run,$(CHECKS_DIR)/reset_rtl,rtl)
	@grep -q "$(RESET_PASS)" $(CHECKS_DIR)/reset_rtl/sim.log || { echo "FAIL: no verdict in the log"; exit 1; }

check-reset-rtl-bad:
	@mkdir -p $(CHECKS_DIR)/reset_rtl_bad
	@printf '%s\n' tests/cases/reset_check_unreset.sv $(RESET_BENCH) > $(CHECKS_DIR)/reset_rtl_bad/files.f
	$(call expect_failure,tests/cases/reset_check_unreset.sv,$(call reset_run,$(CHECKS_DIR)/reset_rtl_bad,rtl),reset_rtl_bad,$(RESET_UNKNOWN))

check-reset-netlist: $(RESET_NETLIST) $(RTL_SIM) $(RESET_BENCH)
	$(call reset_netlist_sources,$(RESET_NETLIST),$(CHECKS_DIR)/reset_netlist)
	$(call reset_run,$(CHECKS_DIR)/reset_netlist,netlist)
	@grep -q "$(RESET_PASS)" $(CHECKS_DIR)/reset_netlist/sim.log || { echo "FAIL: no verdict in the log"; exit 1; }

check-reset-netlist-bad:
	$(call reset_netlist_sources,tests/cases/reset_check_unreset_netlist.v,$(CHECKS_DIR)/reset_netlist_bad)
	$(call expect_failure,tests/cases/reset_check_unreset_netlist.v,$(call reset_run,$(CHECKS_DIR)/reset_netlist_bad,netlist),reset_netlist_bad,$(RESET_UNKNOWN))

# Scan shift through every chain of the routed netlist
SCAN_SHIFT = $(PYTHON) tests/scan_shift/run.py --netlist $(PNR_DIR)/10_final.v --chains $(PNR_DIR)/scan_chains.json \
  --build $(CHECKS_DIR)/scan_shift --threads $(CHECK_THREADS)

check-scan-shift: $(PNR_DIR)/10_final.odb
	$(SCAN_SHIFT)

# The runner exits 0 only when the bench rejects the changed description
check-scan-shift-bad: $(PNR_DIR)/10_final.odb
	set -o pipefail; $(SCAN_SHIFT) --case tests/cases/scan_shift_swapped.json 2>&1 | tail -3

# SRAM power that a functional sign-off run counts for IR drop
SRAM_POWER_RUN ?= $(BUILD)/signoff/acton_mce-func
SRAM_POWER_CHECK = $(PYTHON) checks/sram_power.py

check-sram-power:
	$(SRAM_POWER_CHECK) $(SRAM_POWER_RUN) signoff/acton_mce-func.limits.toml

check-sram-power-bad:
	$(call expect_failure,tests/cases/sram_power_bad,$(SRAM_POWER_CHECK) tests/cases/sram_power_bad signoff/acton_mce-func.limits.toml,sram_power_bad,13 of 14 SRAMs)

# Status of the sign-off recipe on small logs: both variants passing, and
# one variant open, failed, or without a verdict line
SIGNOFF_STATUS_CASES := tests/cases/signoff_status
SIGNOFF_STATUS = flow/signoff_status.sh

check-signoff-status:
	@mkdir -p $(CHECKS_DIR)
	@echo "Checking $(SIGNOFF_STATUS_CASES)/pass, which must pass"
	@if $(SIGNOFF_STATUS) $(SIGNOFF_STATUS_CASES)/pass func=0 shift=0 > $(CHECKS_DIR)/signoff_status_pass.log 2>&1 \
	    && grep -q "^signed off: every variant passed" $(CHECKS_DIR)/signoff_status_pass.log; then \
	  grep -E "^ir=|^signed off" $(CHECKS_DIR)/signoff_status_pass.log; echo "PASS: two passing runs were signed off"; \
	else \
	  cat $(CHECKS_DIR)/signoff_status_pass.log; echo "FAIL: two passing runs were not signed off"; exit 1; fi
	$(call expect_failure,$(SIGNOFF_STATUS_CASES)/open,$(SIGNOFF_STATUS) $(SIGNOFF_STATUS_CASES)/open func=0 shift=0,signoff_status_open,not signed off: the verdict is not SIGNOFF PASS)
	$(call expect_failure,$(SIGNOFF_STATUS_CASES)/fail,$(SIGNOFF_STATUS) $(SIGNOFF_STATUS_CASES)/fail func=0 shift=1,signoff_status_fail,not signed off: the verdict is not SIGNOFF PASS)
	$(call expect_failure,$(SIGNOFF_STATUS_CASES)/missing,$(SIGNOFF_STATUS) $(SIGNOFF_STATUS_CASES)/missing func=0 shift=0,signoff_status_missing,no verdict line)

# Ports of every bench test against release 1.1, cycle by cycle
# The clock gates of release 1.2 must leave every port as it was. The channel
# picks of release 1.3 change the order of deliveries and credits, so the
# candidate takes the picks of release 1.2 back.
CYCLE_REFERENCE ?= b894c05
CYCLE_PICKS = tests/cycle_equal/release_1_2_picks.patch

check-cycle-equal: $(RTL) $(RTL_SIM) $(BENCH)
	CANDIDATE_PATCH=$(CYCLE_PICKS) tests/cycle_equal/run.sh $(CYCLE_REFERENCE) $(CHECKS_DIR)/cycle_equal

# The slot stores' capture gates held shut must show at the ports
check-cycle-equal-bad:
	$(call expect_failure,tests/cases/cycle_equal_gate_shut.patch,CANDIDATE_PATCH="$(CYCLE_PICKS) tests/cases/cycle_equal_gate_shut.patch" \
	  tests/cycle_equal/run.sh $(CYCLE_REFERENCE) $(CHECKS_DIR)/cycle_equal_bad workload,cycle_equal_bad,DIFFER nic_tx_data)
