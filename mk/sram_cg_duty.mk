# SRAM CLOCK-GATE DUTY
# The bench's workload with a monitor bound to every tag SRAM. On the patched sources it counts the gate's own
# clock_enable; on release 1.1's, which have no gate, it counts the fixed enable expression of the change.
DUTY_SRC ?= build/eco/sram_cg/src
DUTY_WORK ?= build/duty
DUTY_JOBS ?= 4
SRAM_CG_DUTY_RELEASE_1_1_SRC = build/eco/wb_sent/src

.PHONY: sram-cg-duty duty-release-1-1 sram-cg-duty-fault

sram-cg-duty: $(if $(filter build/eco/sram_cg/src,$(DUTY_SRC)),sram-cg-sources)
	DUTY_WORK=$(DUTY_WORK)/sram_cg DUTY_JOBS=$(DUTY_JOBS) tests/duty/run.sh $(DUTY_SRC) gate

duty-release-1-1: eco-sources
	DUTY_WORK=$(DUTY_WORK)/release_1_1 DUTY_JOBS=$(DUTY_JOBS) tests/duty/run.sh $(SRAM_CG_DUTY_RELEASE_1_1_SRC) predicted

# FAULT
# A copy of the patched sources whose gate enable leaves out the walker must fail on the first walker read.
SRAM_CG_DUTY_FAULT = $(DUTY_WORK)/fault_missed_enable

sram-cg-duty-fault: $(if $(filter build/eco/sram_cg/src,$(DUTY_SRC)),sram-cg-sources)
	rm -rf $(SRAM_CG_DUTY_FAULT)
	mkdir -p $(SRAM_CG_DUTY_FAULT)/src
	cp -r $(DUTY_SRC)/rtl $(DUTY_SRC)/model $(DUTY_SRC)/tb $(SRAM_CG_DUTY_FAULT)/src/
	tests/faults/sram_cg_missed_enable.sh $(DUTY_SRC)/rtl $(SRAM_CG_DUTY_FAULT)/src/rtl
	$(call expect_failure,sram_cg_duty_missed_enable,DUTY_WORK=$(SRAM_CG_DUTY_FAULT)/run DUTY_JOBS=$(DUTY_JOBS) \
	  tests/duty/run.sh $(SRAM_CG_DUTY_FAULT)/src gate,^FAIL duty: ce_in high with the gate enable low)
