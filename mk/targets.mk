# TARGETS THAT SIGN-OFF DOES NOT MEASURE
FLOW_HOME ?= /opt/orfs/flow
TARGETS_WORK = build/targets
TARGETS_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 1
TARGETS_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit

# Routed data by default: each level's sign-off run, and the flow's final databases and logs.
# TARGETS_STAGE=placed takes the placed databases for the cell shares and the channels.
TARGETS_TOP_RUN ?= build/signoff/l2f_top
TARGETS_BANK_RUN ?= build/signoff/l2f_bank
TARGETS_CLOCKS ?= propagated
TARGETS_STAGE ?= final
TARGETS_STAGE_ODB = $(if $(filter placed,$(TARGETS_STAGE)),3_place.odb,6_final.odb)
# The top is signed off on its ECO round (TOP_VARIANT), which also starts from the routed top.
TARGETS_TOP_PLACED_RESULTS = build/l2f_top/results/asap7/l2f_top/base
TARGETS_TOP_RESULTS = build/l2f_top/results/asap7/l2f_top/$(TOP_VARIANT)
# The bank's ECO round starts from the routed bank, so its eco variant holds no placement.
TARGETS_BANK_PLACED_RESULTS = build/l2f_bank/results/asap7/l2f_bank/base
TARGETS_BANK_RESULTS = build/l2f_bank/results/asap7/l2f_bank/eco
TARGETS_TOP_ODB ?= $(if $(filter placed,$(TARGETS_STAGE)),$(TARGETS_TOP_PLACED_RESULTS),$(TARGETS_TOP_RESULTS))/$(TARGETS_STAGE_ODB)
TARGETS_BANK_ODB ?= $(if $(filter placed,$(TARGETS_STAGE)),$(TARGETS_BANK_PLACED_RESULTS),$(TARGETS_BANK_RESULTS))/$(TARGETS_STAGE_ODB)
TARGETS_TOP_LOGS ?= build/l2f_top/logs/asap7/l2f_top/base
TARGETS_BANK_LOGS ?= build/l2f_bank/logs/asap7/l2f_bank/base

.PHONY: targets flat-timing clock-report bank-clock-slew scan-en-paths target-hold target-slvt target-floorplan target-ir
.PHONY: targets-estimate estimate-parasitics flat-timing-estimate clock-report-estimate targets-faults

targets:
	@$(MAKE) --no-print-directory -k flat-timing clock-report target-hold target-slvt target-floorplan target-ir

# FLAT TIMING AND CLOCK REPORT
# One session for each mode and corner, run side by side. Every session runs, and the target fails if any
# of them failed.
TARGETS_FLAT_REPORTS ?= $(TARGETS_WORK)/flat_timing
TARGETS_CLOCK_REPORTS ?= $(TARGETS_WORK)/clock_report
TARGETS_FLAT_LINES = ^(PASS|FAIL|ESTIMATE|FLAT|CLOCK|worst|insertion|  |top |constraints|[0-9]+ flop|Error)

# $(1) script, $(2) report folder, $(3) sessions as MODE:CORNER
define targets_sessions
	@mkdir -p $(2) && rm -f $(2)/*.status
	@for session in $(3); do \
	  ( TARGETS_MODE=$${session%:*} TARGETS_CORNER=$${session#*:} TARGETS_TOP_RUN=$(TARGETS_TOP_RUN) \
	    TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) TARGETS_CLOCKS=$(TARGETS_CLOCKS) TARGETS_REPORTS=$(2) \
	    $(if $(TARGETS_SDC),TARGETS_SDC=$(TARGETS_SDC)) $(TARGETS_STA) $(1) > $(2)/$${session/:/_}.log 2>&1; \
	    echo $$? > $(2)/$${session/:/_}.status ) & \
	done; wait
	@status=0; for session in $(3); do \
	  grep -E '$(TARGETS_FLAT_LINES)' $(2)/$${session/:/_}.log; \
	  [ "$$(cat $(2)/$${session/:/_}.status)" = 0 ] || status=1; \
	done; exit $$status
endef

flat-timing:
	$(call targets_sessions,tools/targets/flat_timing.tcl,$(TARGETS_FLAT_REPORTS),func:SS func:FF shift:SS shift:FF)

clock-report:
	$(call targets_sessions,tools/targets/clock_report.tcl,$(TARGETS_CLOCK_REPORTS),func:SS func:FF)

# The clock slew at each bank's first tree buffer, which the bank's in-context models take (a reading)
bank-clock-slew:
	@mkdir -p $(TARGETS_WORK)/bank_clock_slew
	@for corner in SS FF; do \
	  ( TARGETS_CORNER=$$corner TARGETS_TOP_RUN=$(TARGETS_TOP_RUN) TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) \
	    $(TARGETS_STA) tools/targets/bank_clock_slew.tcl > $(TARGETS_WORK)/bank_clock_slew/$$corner.log 2>&1 ) & \
	done; wait
	@grep -hE '^(u_bank|BANK|FAIL)' $(TARGETS_WORK)/bank_clock_slew/SS.log $(TARGETS_WORK)/bank_clock_slew/FF.log
	@for corner in SS FF; do grep -q "^BANK CLOCK SLEW $$corner: mean" $(TARGETS_WORK)/bank_clock_slew/$$corner.log \
	  || { echo "FAIL no reading at $$corner: $(TARGETS_WORK)/bank_clock_slew/$$corner.log"; exit 1; }; done

# The worst setup and hold slack of the paths from scan_en in shift, flat (a reading)
scan-en-paths:
	@mkdir -p $(TARGETS_WORK)/scan_en_paths
	@for corner in SS FF; do \
	  ( TARGETS_CORNER=$$corner TARGETS_TOP_RUN=$(TARGETS_TOP_RUN) TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) \
	    $(TARGETS_STA) tools/targets/scan_en_paths.tcl > $(TARGETS_WORK)/scan_en_paths/$$corner.log 2>&1 ) & \
	done; wait
	@grep -hE '^(SCAN_EN|FAIL)' $(TARGETS_WORK)/scan_en_paths/SS.log $(TARGETS_WORK)/scan_en_paths/FF.log
	@for corner in SS FF; do [ "$$(grep -c "^SCAN_EN .* $$corner: slack" $(TARGETS_WORK)/scan_en_paths/$$corner.log)" = 2 ] \
	  || { echo "FAIL no reading at $$corner: $(TARGETS_WORK)/scan_en_paths/$$corner.log"; exit 1; }; done

# CELL SHARES AND FLOORPLAN
target-hold:
	@mkdir -p $(TARGETS_WORK)
	@TARGETS_BANK_ODB=$(TARGETS_BANK_ODB) TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) TARGETS_BANK_LOGS=$(TARGETS_BANK_LOGS) \
	  TARGETS_TOP_LOGS=$(TARGETS_TOP_LOGS) $(TARGETS_OPENROAD) tools/targets/hold_share.tcl 2>&1 | tee $(TARGETS_WORK)/hold_share.log; \
	  exit $${PIPESTATUS[0]}

target-slvt:
	@mkdir -p $(TARGETS_WORK)
	@TARGETS_BANK_ODB=$(TARGETS_BANK_ODB) TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
	  $(TARGETS_OPENROAD) tools/targets/slvt_share.tcl 2>&1 | tee $(TARGETS_WORK)/slvt_share.log; exit $${PIPESTATUS[0]}

# The bank outline is sized for 53% at placement, so utilisation is always judged on the placed bank.
TARGETS_BANK_PLACED ?= $(TARGETS_BANK_PLACED_RESULTS)/3_place.odb
target-floorplan:
	@mkdir -p $(TARGETS_WORK)
	@TARGETS_BANK_ODB=$(TARGETS_BANK_PLACED) TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
	  $(TARGETS_OPENROAD) tools/targets/partition_floorplan.tcl 2>&1 | tee $(TARGETS_WORK)/partition_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# IR DROP
target-ir:
	@mkdir -p $(TARGETS_WORK)
	@/usr/bin/python3 tools/targets/ir_share.py --top-run $(TARGETS_TOP_RUN) --bank-run $(TARGETS_BANK_RUN) \
	  $(if $(TARGETS_IR_TOP_NAME),--top-name $(TARGETS_IR_TOP_NAME)) \
	  $(if $(TARGETS_IR_BANK_NAME),--bank-name $(TARGETS_IR_BANK_NAME)) \
	  2>&1 | tee $(TARGETS_WORK)/ir_share.log; exit $${PIPESTATUS[0]}

# ESTIMATES FROM THE FLOW'S DATABASES
# Netlists and parasitics estimated from placement, written as a sign-off run lays them out, from each
# level's TARGETS_ESTIMATE_FROM database. Every figure from them is marked ESTIMATE. From the placed
# databases flat timing takes the clock as ideal, and the clock report fails for want of a tree.
TARGETS_ESTIMATE_FROM ?= 3_place
TARGETS_ESTIMATE = $(TARGETS_WORK)/estimate_$(TARGETS_ESTIMATE_FROM)
TARGETS_ON_ESTIMATE = TARGETS_TOP_RUN=$(TARGETS_ESTIMATE)/l2f_top TARGETS_BANK_RUN=$(TARGETS_ESTIMATE)/l2f_bank

# The databases are read where they stand and never named as prerequisites, so that no target here starts
# a flow stage. An estimate is written again when its database or the export script is newer.
estimate-parasitics:
	@mkdir -p $(TARGETS_ESTIMATE)
	@for level in l2f_top l2f_bank; do \
	  odb=build/$$level/results/asap7/$$level/base/$(TARGETS_ESTIMATE_FROM).odb; output=$(TARGETS_ESTIMATE)/$$level; \
	  [ -f $$odb ] || { echo "FAIL no $(TARGETS_ESTIMATE_FROM) database of $$level: $$odb is missing"; exit 1; }; \
	  [ $$output/estimate.txt -nt $$odb -a $$output/estimate.txt -nt tools/targets/export_estimate.tcl ] && continue; \
	  echo "estimate of $$level from $$odb"; rm -f $$output/estimate.txt; \
	  TARGETS_ODB=$$odb TARGETS_OUTPUT=$$output $(TARGETS_OPENROAD) tools/targets/export_estimate.tcl \
	    > $$output.log 2>&1 || { tail -20 $$output.log; exit 1; }; \
	done

flat-timing-estimate: estimate-parasitics
	@$(MAKE) --no-print-directory flat-timing $(TARGETS_ON_ESTIMATE) \
	  TARGETS_CLOCKS=$(if $(filter 3_place,$(TARGETS_ESTIMATE_FROM)),ideal,propagated) \
	  TARGETS_FLAT_REPORTS=$(TARGETS_ESTIMATE)/flat_timing

clock-report-estimate: estimate-parasitics
	@$(MAKE) --no-print-directory clock-report $(TARGETS_ON_ESTIMATE) TARGETS_CLOCK_REPORTS=$(TARGETS_ESTIMATE)/clock_report

targets-estimate: estimate-parasitics
	@status=0; \
	$(MAKE) --no-print-directory -k flat-timing-estimate clock-report-estimate || status=1; \
	$(MAKE) --no-print-directory -k target-slvt target-floorplan \
	  TARGETS_TOP_ODB=$(TARGETS_TOP_PLACED_RESULTS)/$(TARGETS_ESTIMATE_FROM).odb \
	  TARGETS_BANK_ODB=$(TARGETS_BANK_PLACED_RESULTS)/$(TARGETS_ESTIMATE_FROM).odb || status=1; \
	exit $$status

# EXTRACTION FROM THE FLOW'S DATABASES
# Each level's final netlist and one extraction of its final database, with sign-off's rules and via
# resistance, laid out as a sign-off run. Sign-off's faults check copies the build without the sign-off
# runs, so the checks that it runs there read these. A level is extracted again when its database or the
# extraction script is newer.
TARGETS_EXTRACTED = $(TARGETS_WORK)/extracted
targets_extract_odb = $(if $(filter bank,$(1)),$(TARGETS_BANK_ODB),$(TARGETS_TOP_ODB))

.PHONY: targets-extract-bank targets-extract-top
targets-extract-bank targets-extract-top: targets-extract-%:
	@odb=$(call targets_extract_odb,$*); output=$(TARGETS_EXTRACTED)/l2f_$*; \
	[ -f $$odb -a -f $${odb%.odb}.v ] || { echo "FAIL no final database and netlist of l2f_$*: $$odb"; exit 1; }; \
	[ $$output/parasitics/FF.spef -nt $$odb -a $$output/parasitics/FF.spef -nt flow/lib/extract.tcl ] && exit 0; \
	echo "extraction of l2f_$* from $$odb"; rm -rf $$output && mkdir -p $$output/layout $$output/parasitics && \
	$(call parasitics_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=targets_extract \
	  EXTRACT_ODB=$(abspath $(call targets_extract_odb,$*)) \
	  EXTRACT_SPEF=$(abspath $(TARGETS_EXTRACTED)/l2f_$*/parasitics/SS.spef) > $$output.log 2>&1 || \
	  { tail -20 $$output.log; exit 1; }; \
	cp $${odb%.odb}.v $$output/layout/final.v && cp $$output/parasitics/SS.spef $$output/parasitics/FF.spef

# SIGN-OFF REPORTS FOR THE IR SPLIT FAULT
# A copy of each level's last sign-off report, taken after its run, which the IR split's planted fault reads
# in sign-off's copy of the build (that copy holds no sign-off folder, and a run empties its own).
TARGETS_RUNS = $(TARGETS_WORK)/runs
.PHONY: targets-copy-run-bank targets-copy-run-top
targets-copy-run-bank targets-copy-run-top: targets-copy-run-%:
	@report=$(if $(filter bank,$*),$(TARGETS_BANK_RUN),$(TARGETS_TOP_RUN))/report.json; \
	[ -f $$report ] || { echo "FAIL no sign-off report of l2f_$*: $$report"; exit 1; }; \
	mkdir -p $(TARGETS_RUNS)/l2f_$* && cp $$report $(TARGETS_RUNS)/l2f_$*/report.json

# FAULTS
# Each script is fed a planted bad input and must fail with the expected line. The inputs start from the
# placed databases and their estimates.
TARGETS_FAULTS = $(TARGETS_WORK)/faults

# $(1) fault, $(2) command, $(3) expected line
define targets_expect_failure
	@mkdir -p $(TARGETS_FAULTS)
	@if $(2) > $(TARGETS_FAULTS)/$(1).log 2>&1; then echo "FAIL $(1): the check passed on the fault"; exit 1; fi
	@grep -q -E '$(3)' $(TARGETS_FAULTS)/$(1).log || { tail -20 $(TARGETS_FAULTS)/$(1).log; \
	  echo "FAIL $(1): the check failed without reporting the fault"; exit 1; }
	@echo "PASS $(1): $$(grep -m1 -E '$(3)' $(TARGETS_FAULTS)/$(1).log)"
endef

.PHONY: targets-fault-flat-clock targets-fault-flat-spef targets-fault-clock targets-fault-hold
.PHONY: targets-fault-slvt targets-fault-floorplan targets-fault-ir
targets-faults: targets-fault-flat-clock targets-fault-flat-spef targets-fault-clock targets-fault-hold \
  targets-fault-slvt targets-fault-floorplan targets-fault-ir

targets-fault-flat-clock: estimate-parasitics
	tests/faults/targets_flat_fast_clock.sh constraints/l2f_top_func.sdc $(TARGETS_FAULTS)/fast_clock.sdc
	$(call targets_expect_failure,targets_flat_fast_clock,TARGETS_MODE=func TARGETS_CORNER=SS $(TARGETS_ON_ESTIMATE) \
	  TARGETS_CLOCKS=ideal TARGETS_SDC=$(TARGETS_FAULTS)/fast_clock.sdc TARGETS_REPORTS=$(TARGETS_FAULTS)/fast_clock \
	  $(TARGETS_STA) tools/targets/flat_timing.tcl,^FAIL setup func SS: WNS -)

targets-fault-flat-spef: estimate-parasitics
	tests/faults/targets_flat_no_bank_spef.sh $(TARGETS_ESTIMATE)/l2f_bank $(TARGETS_FAULTS)/no_bank_spef
	$(call targets_expect_failure,targets_flat_no_bank_spef,TARGETS_MODE=func TARGETS_CORNER=SS \
	  TARGETS_TOP_RUN=$(TARGETS_ESTIMATE)/l2f_top TARGETS_BANK_RUN=$(TARGETS_FAULTS)/no_bank_spef TARGETS_CLOCKS=ideal \
	  TARGETS_REPORTS=$(TARGETS_FAULTS)/no_bank_spef $(TARGETS_STA) tools/targets/flat_timing.tcl,^FAIL no routed bank)

targets-fault-clock: estimate-parasitics
	tests/faults/targets_clock_open_sram.sh $(TARGETS_ESTIMATE)/l2f_bank $(TARGETS_FAULTS)/open_sram
	$(call targets_expect_failure,targets_clock_open_sram,TARGETS_CORNER=SS TARGETS_TOP_RUN=$(TARGETS_ESTIMATE)/l2f_top \
	  TARGETS_BANK_RUN=$(TARGETS_FAULTS)/open_sram TARGETS_REPORTS=$(TARGETS_FAULTS)/open_sram/reports \
	  $(TARGETS_STA) tools/targets/clock_report.tcl,^FAIL 8 flop or SRAM clock pins reached by no clock)

targets-fault-hold:
	tests/faults/targets_hold_excess.sh $(TARGETS_BANK_PLACED) $(TARGETS_FAULTS)/hold_excess.odb $(TARGETS_FAULTS)/hold_excess_logs
	$(call targets_expect_failure,targets_hold_excess,TARGETS_BANK_ODB=$(TARGETS_FAULTS)/hold_excess.odb \
	  TARGETS_BANK_LOGS=$(TARGETS_FAULTS)/hold_excess_logs TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
	  TARGETS_TOP_LOGS=$(TARGETS_TOP_LOGS) $(TARGETS_OPENROAD) tools/targets/hold_share.tcl,^FAIL l2f_bank: hold buffers)

targets-fault-slvt:
	tests/faults/targets_slvt_swap.sh $(TARGETS_BANK_PLACED) $(TARGETS_FAULTS)/slvt_swap.odb
	$(call targets_expect_failure,targets_slvt_swap,TARGETS_BANK_ODB=$(TARGETS_FAULTS)/slvt_swap.odb \
	  TARGETS_TOP_ODB=$(TARGETS_TOP_PLACED_RESULTS)/3_place.odb $(TARGETS_OPENROAD) tools/targets/slvt_share.tcl,^FAIL l2f_bank: [0-9]+ of)

targets-fault-floorplan:
	tests/faults/targets_floorplan_wide_channel.sh $(TARGETS_TOP_PLACED_RESULTS)/3_place.odb $(TARGETS_FAULTS)/wide_channel.odb
	$(call targets_expect_failure,targets_floorplan_wide_channel,TARGETS_BANK_ODB=$(TARGETS_BANK_PLACED) \
	  TARGETS_TOP_ODB=$(TARGETS_FAULTS)/wide_channel.odb $(TARGETS_OPENROAD) \
	  tools/targets/partition_floorplan.tcl,^FAIL south row: channel u_bank2 to u_bank3)

targets-fault-ir:
	tests/faults/targets_ir_bank_over.sh $(TARGETS_FAULTS)/ir
	$(call targets_expect_failure,targets_ir_bank_over,/usr/bin/python3 tools/targets/ir_share.py \
	  --top-run $(TARGETS_FAULTS)/ir/l2f_top --bank-run $(TARGETS_FAULTS)/ir/l2f_bank,^FAIL l2f_bank: static drop 1.600%)

# ESTIMATE AGAINST EXTRACTION
# For each level, the 20 worst setup endpoints at SS and hold endpoints at FF of its final database, timed
# with the flow's own extraction (sign-off's rules and via resistance) and again with the placement estimate
# that the flow repairs hold with. The hold margins of both flows are set from the differences.
PARASITICS_WORK = build/parasitics
PARASITICS_LEVELS = bank top
parasitics_orfs = $(if $(filter bank,$(1)),$(BANK_ORFS),$(TOP_ORFS))
parasitics_odb = $(abspath $(if $(filter bank,$(1)),$(BANK_RESULTS),$(TOP_RESULTS))/6_final.odb)
parasitics_sdc = $(CURDIR)/constraints/l2f_$(1)_func.sdc

.PHONY: parasitics-compare $(PARASITICS_LEVELS:%=parasitics-compare-%)
parasitics-compare: $(PARASITICS_LEVELS:%=parasitics-compare-%)

$(PARASITICS_LEVELS:%=parasitics-compare-%): parasitics-compare-%:
	@mkdir -p $(PARASITICS_WORK)/$*
	$(call parasitics_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=parasitics_extract \
	  EXTRACT_ODB=$(call parasitics_odb,$*) EXTRACT_SPEF=$(abspath $(PARASITICS_WORK)/$*/final.spef)
	for run in WC_LIB_FILES:max BC_LIB_FILES:min; do \
	  libs=$${run%:*}; check=$${run#*:}; \
	  $(call parasitics_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/parasitics_compare.tcl \
	    RUN_LOG_NAME_STEM=parasitics_$${check}_extracted CMP_LIBS_VAR=$$libs CMP_CHECK=$$check \
	    CMP_ODB=$(call parasitics_odb,$*) CMP_SDC=$(call parasitics_sdc,$*) \
	    CMP_SPEF=$(abspath $(PARASITICS_WORK)/$*/final.spef) CMP_OUT=$(abspath $(PARASITICS_WORK)/$*/$${check}_extracted.tsv) \
	  && $(call parasitics_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/parasitics_compare.tcl \
	    RUN_LOG_NAME_STEM=parasitics_$${check}_estimated CMP_LIBS_VAR=$$libs CMP_CHECK=$$check \
	    CMP_ODB=$(call parasitics_odb,$*) CMP_SDC=$(call parasitics_sdc,$*) \
	    CMP_PINS=$(abspath $(PARASITICS_WORK)/$*/$${check}_extracted.tsv) \
	    CMP_OUT=$(abspath $(PARASITICS_WORK)/$*/$${check}_estimated.tsv) || exit 1; \
	  paste $(PARASITICS_WORK)/$*/$${check}_extracted.tsv $(PARASITICS_WORK)/$*/$${check}_estimated.tsv \
	    | awk -F'\t' -v check=$$check 'NR == 1 {print "check\tendpoint\textracted_ps\testimated_ps\testimate_minus_extracted_ps"; next} \
	      $$1 != $$3 {print "endpoint mismatch: " $$1 " " $$3; exit 1} \
	      {printf "%s\t%s\t%s\t%s\t%.1f\n", check, $$1, $$2, $$4, $$4 - $$2}' \
	    > $(PARASITICS_WORK)/$*/$${check}.tsv || exit 1; \
	done
	cat $(PARASITICS_WORK)/$*/max.tsv $(PARASITICS_WORK)/$*/min.tsv
