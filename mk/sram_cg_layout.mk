# RELEASE 1.2: SRAM CLOCK GATES IN THE BANK'S LAYOUT
# Four sessions on the routed bank of release 1.0 (the eco variant): the netlist edit, which replaces each
# SRAM's clock buffer by a clock gate and adds the enable's gates in free sites; a scratch session from its
# DEF that routes the changed nets alone while every other net is held as fixed special wiring; the splice
# of those wires into the edited database; and one detailed route of the spliced database that clears the
# spacing markers against held wiring. The flow's finish steps then take the sram_cg variant to
# its final database and GDS.
SRAM_CG_LAYOUT_VARIANT = sram_cg
SRAM_CG_LAYOUT_START = $(BANK_ECO_RESULTS)/6_final.odb
SRAM_CG_LAYOUT_WORK ?= build/eco/sram_cg/layout
SRAM_CG_LAYOUT_SESSIONS = $(SRAM_CG_LAYOUT_WORK)/sessions
SRAM_CG_LAYOUT_RESULTS = $(BANK_WORK)/results/asap7/l2f_bank/$(SRAM_CG_LAYOUT_VARIANT)
# ICGx5 moves the SRAM clock pins by +8 to +13 ps at SS and +4 to +8 ps at FF. ICGx8DC and ICGx6p67DC are
# 2.6 um wide, found free sites only 5 to 7 um from the SRAM clock pins, and their routes did not converge.
SRAM_CG_LAYOUT_GATE_CELL ?= ICGx5_ASAP7_75t_L
# Pinned, so that the router gives the same wires on every run
SRAM_CG_LAYOUT_THREADS = 4
SRAM_CG_LAYOUT_ORFS = $(BANK_ORFS) FLOW_VARIANT=$(SRAM_CG_LAYOUT_VARIANT) NUM_CORES=$(SRAM_CG_LAYOUT_THREADS)
SRAM_CG_LAYOUT_SESSION = $(SRAM_CG_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/l2f_bank/sram_cg.py \
	SRAM_CG_LAYOUT_START_ODB=$(abspath $(SRAM_CG_LAYOUT_START)) SRAM_CG_LAYOUT_WORK=$(abspath $(SRAM_CG_LAYOUT_SESSIONS)) \
	SRAM_CG_LAYOUT_RESULTS=$(abspath $(SRAM_CG_LAYOUT_RESULTS)) SRAM_CG_LAYOUT_GATE_CELL=$(SRAM_CG_LAYOUT_GATE_CELL) \
	SRAM_CG_LAYOUT_THREADS=$(SRAM_CG_LAYOUT_THREADS)

.PHONY: sram-cg-layout sram-cg-final sram-cg-layout-timing

sram-cg-layout: $(SRAM_CG_LAYOUT_RESULTS)/5_route.odb

$(SRAM_CG_LAYOUT_RESULTS)/5_route.odb: $(SRAM_CG_LAYOUT_START) flow/l2f_bank/sram_cg.py
	@rm -rf $(SRAM_CG_LAYOUT_SESSIONS) && mkdir -p $(SRAM_CG_LAYOUT_SESSIONS) $(SRAM_CG_LAYOUT_RESULTS)
	@rm -f $@
	set -o pipefail; for stage in patch route splice repair; do \
	  $(SRAM_CG_LAYOUT_SESSION) SRAM_CG_LAYOUT_STAGE=$$stage RUN_LOG_NAME_STEM=5_5_sram_cg_$$stage \
	    > $(SRAM_CG_LAYOUT_SESSIONS)/$$stage.log 2>&1 || { grep -E '^(sram_cg|FAIL|\[ERROR)' $(SRAM_CG_LAYOUT_SESSIONS)/$$stage.log; exit 1; }; \
	  grep -E '^(sram_cg|FAIL)' $(SRAM_CG_LAYOUT_SESSIONS)/$$stage.log; \
	done
	cp $(SRAM_CG_LAYOUT_SESSIONS)/changes.json $(SRAM_CG_LAYOUT_RESULTS)/sram_cg_changes.json
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(SRAM_CG_LAYOUT_RESULTS)/5_route.sdc

sram-cg-final: $(SRAM_CG_LAYOUT_RESULTS)/6_final.gds

$(SRAM_CG_LAYOUT_RESULTS)/6_final.odb: $(SRAM_CG_LAYOUT_RESULTS)/5_route.odb $(BANK_STAMPS)/final.sum
	$(SRAM_CG_LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(SRAM_CG_LAYOUT_RESULTS)/6_final.gds: $(SRAM_CG_LAYOUT_RESULTS)/6_final.odb

# TIMING OF THE SRAM CLOCK PINS
# Each SRAM clock pin's arrival and the worst slack into and out of the SRAMs and into the gates' enables,
# at SS and at FF, one corner a session, on the start database and on the change. The database to time is
# SRAM_CG_LAYOUT_TIMED (default: both).
SRAM_CG_LAYOUT_TIMED ?= start=$(SRAM_CG_LAYOUT_START) change=$(SRAM_CG_LAYOUT_RESULTS)/5_route.odb
SRAM_CG_LAYOUT_CORNERS = SS=WC_LIB_FILES FF=BC_LIB_FILES

sram-cg-layout-timing:
	@mkdir -p $(SRAM_CG_LAYOUT_WORK)/timing
	@for timed in $(SRAM_CG_LAYOUT_TIMED); do \
	  for corner in $(SRAM_CG_LAYOUT_CORNERS); do \
	    report=$(abspath $(SRAM_CG_LAYOUT_WORK))/timing/$${timed%%=*}_$${corner%%=*}.rpt; \
	    $(SRAM_CG_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/l2f_bank/sram_cg_timing.tcl \
	      RUN_LOG_NAME_STEM=sram_cg_timing_$${timed%%=*}_$${corner%%=*} SRAM_CG_TIMING_ODB=$(CURDIR)/$${timed#*=} \
	      SRAM_CG_TIMING_LIBS=$${corner#*=} SRAM_CG_TIMING_REPORT=$$report > $$report.log 2>&1 \
	      || { tail -20 $$report.log; exit 1; }; \
	    echo "$${timed%%=*} $${corner%%=*}"; grep -E '^(arrival|worst)' $$report; \
	  done; \
	done
