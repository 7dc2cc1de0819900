# RESET AND SCAN CHECKS
CHECKS_WORK = build/checks
CHECKS_FAULTS = $(CHECKS_WORK)/faults

.PHONY: check-reset-x check-reset-x-fault check-scan-bank check-scan-top check-scan check-scan-fault
.PHONY: check-scan-final check-scan-final-bank check-scan-final-top

check-reset-x:
	tests/reset_x/run.sh

check-scan-bank:
	tests/scan/run.sh bank

check-scan-top:
	tests/scan/run.sh top

check-scan: check-scan-bank check-scan-top

# The scan check on the netlists that are signed off and handed off, those of each level's ECO round. Without
# the names, run.sh takes the newest result of the base variant, where the planted scan faults are written.
check-scan-final: check-scan-final-bank check-scan-final-top

check-scan-final-bank:
	SCAN_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v tests/scan/run.sh bank

check-scan-final-top:
	SCAN_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v SCAN_TOP_NETLIST=$(TOP_SIGNOFF_RESULTS)/6_final.v tests/scan/run.sh top

# FAULTS
# Each check is run on a planted fault and must fail with the expected message.
# $(1) fault, $(2) command, $(3) message
define expect_failure
	@mkdir -p $(CHECKS_FAULTS)
	@if $(2) > $(CHECKS_FAULTS)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on the fault"; exit 1; fi
	@grep -q '$(3)' $(CHECKS_FAULTS)/$(1).log || { cat $(CHECKS_FAULTS)/$(1).log; \
	  echo "FAIL $(1): the check failed without reporting the fault"; exit 1; }
	@echo "PASS $(1): $$(grep -m1 '$(3)' $(CHECKS_FAULTS)/$(1).log)"
endef

check-reset-x-fault:
	tests/faults/reset_x_entry_valid.sh $(CHECKS_FAULTS)/reset_x_entry_valid/rtl
	$(call expect_failure,reset_x_entry_valid,RESET_X_WORK=$(CHECKS_FAULTS)/reset_x_entry_valid/sim \
	  tests/reset_x/run.sh $(CHECKS_FAULTS)/reset_x_entry_valid/rtl,^FAIL reset_x: wb_valid unknown)

check-scan-fault:
	SCAN_WORK=$(CHECKS_FAULTS)/scan SCAN_NETLIST_ONLY=1 tests/scan/run.sh bank
	tests/faults/scan_cut_si.sh $(CHECKS_FAULTS)/scan/bank/l2f_bank.v $(CHECKS_FAULTS)/scan_cut_si.v
	$(call expect_failure,scan_cut_si,SCAN_WORK=$(CHECKS_FAULTS)/scan_cut_si \
	  SCAN_BANK_NETLIST=$(CHECKS_FAULTS)/scan_cut_si.v tests/scan/run.sh bank,^FAIL scan chain 0: broken)
	tests/faults/scan_open_se.sh $(CHECKS_FAULTS)/scan/bank/l2f_bank.v $(CHECKS_FAULTS)/scan_open_se.v
	$(call expect_failure,scan_open_se,SCAN_WORK=$(CHECKS_FAULTS)/scan_open_se \
	  SCAN_BANK_NETLIST=$(CHECKS_FAULTS)/scan_open_se.v tests/scan/run.sh bank,^FAIL scan chain 0: bit)
	tests/faults/scan_invert_chain.sh $(CHECKS_FAULTS)/scan/bank/l2f_bank.v $(CHECKS_FAULTS)/scan_invert_chain.v
	$(call expect_failure,scan_invert_chain,SCAN_WORK=$(CHECKS_FAULTS)/scan_invert_chain \
	  SCAN_BANK_NETLIST=$(CHECKS_FAULTS)/scan_invert_chain.v tests/scan/run.sh bank,^FAIL scan chain 0: inverted)
