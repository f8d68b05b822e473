# Formal proofs

FORMAL_DIR := $(BUILD)/formal

.PHONY: proof-readout proof-delivery-reset proof-delivery-reset-bad proof-skid-reset proof-skid-reset-bad \
  proof-record-reset proof-record-reset-bad proof-link-credit proof-link-credit-bad

# N2H read-out pop rule
proof-readout:
	tests/formal/readout/run.sh $(FORMAL_DIR)/readout

# Link request credits and the response queue bound
proof-link-credit:
	tests/formal/link_credit/run.sh $(FORMAL_DIR)/link_credit

# No H2N delivery in the cycle after a core reset edge
proof-delivery-reset:
	tests/formal/delivery_reset/run.sh $(FORMAL_DIR)/delivery_reset

# Lost resets that no port shows, each with its bad cases alone, which must be refuted
proof-skid-reset: proof-delivery-reset
	tests/formal/skid_reset/run.sh $(FORMAL_DIR)/skid_reset

proof-record-reset: proof-delivery-reset
	tests/formal/record_reset/run.sh $(FORMAL_DIR)/record_reset

proof-delivery-reset-bad:
	tests/formal/delivery_reset/run.sh $(FORMAL_DIR)/delivery_reset bad

proof-skid-reset-bad:
	tests/formal/skid_reset/run.sh $(FORMAL_DIR)/skid_reset bad

proof-record-reset-bad:
	tests/formal/record_reset/run.sh $(FORMAL_DIR)/record_reset bad

proof-link-credit-bad:
	tests/formal/link_credit/run.sh $(FORMAL_DIR)/link_credit bad
