# SRAM CLOCK GATING: BANK INTERFACE
# The new bank's timing models and abstract against release 1.0's committed views. Only the new side is
# named on the command line of a trial.
SRAM_CG_INTERFACE_OLD = views
SRAM_CG_INTERFACE_NEW ?= build/handoff_sram_cg/l2f_bank
SRAM_CG_INTERFACE_LIMIT_PS = 2.0
SRAM_CG_INTERFACE_COMPARE = /usr/bin/python3 tools/compare_models.py --limit-ps $(SRAM_CG_INTERFACE_LIMIT_PS)
SRAM_CG_INTERFACE_FAULTS = build/faults/sram_cg_interface

.PHONY: sram-cg-interface sram-cg-interface-fault

sram-cg-interface:
	$(SRAM_CG_INTERFACE_COMPARE) $(SRAM_CG_INTERFACE_OLD) $(SRAM_CG_INTERFACE_NEW)

# FAULT
# Release 1.0's own views with one clock-to-output table of the SS model 3 ps late
sram-cg-interface-fault:
	@rm -rf $(SRAM_CG_INTERFACE_FAULTS) && mkdir -p $(SRAM_CG_INTERFACE_FAULTS)
	tests/faults/models_shifted_arc.sh $(SRAM_CG_INTERFACE_OLD) $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc
	@if $(SRAM_CG_INTERFACE_COMPARE) $(SRAM_CG_INTERFACE_OLD) $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc \
	  > $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc.log 2>&1; then \
	  echo "FAIL models_shifted_arc: the comparison passed on the fault"; exit 1; fi
	@grep -q -E '^FAIL clock to output SS: 1 of [0-9]+ tables later' $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc.log && \
	  [ "$$(grep -c '^FAIL' $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc.log)" = 1 ] || \
	  { cat $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc.log; \
	  echo "FAIL models_shifted_arc: the comparison failed without reporting the fault"; exit 1; }
	@echo "PASS models_shifted_arc: $$(grep -m1 '^FAIL clock to output SS' $(SRAM_CG_INTERFACE_FAULTS)/shifted_arc.log)"
