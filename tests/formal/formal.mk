# Formal proofs

FORMAL_DIR := $(BUILD)/formal

.PHONY: proof-readout

# N2H read-out pop rule
proof-readout:
	tests/formal/readout/run.sh $(FORMAL_DIR)/readout
