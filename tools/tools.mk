# Tool commands and their recipes

SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := eqcheck

# Synthesis at the slow corner
SYNTH_DIR ?= $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/acton_mce.v
SYNTH_PARAMETERS ?=

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,tools/synth.tcl constraints/func.sdc $(RTL))
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_PARAMETERS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Synthesized netlist against the RTL
EQUIV_DIR ?= $(BUILD)/eq

equiv: $(SYNTH_NETLIST)
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQ_PARAMETERS="$(SYNTH_PARAMETERS)" tools/eqcheck/run.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)

# Placed netlist against the RTL, scan held off
equiv-layout: $(BUILD)/pnr/6_place.odb
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQ_SCAN=1 EQ_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  tools/eqcheck/run.sh $(BUILD)/pnr/6_place.v $(SYNTH_DIR)/stages $(BUILD)/eq-layout
