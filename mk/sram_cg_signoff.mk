# RELEASE 1.2: VIEWS, TOP, HAND-OFF AND SIGN-OFF
# The bank's sram_cg variant (mk/sram_cg_layout.mk) gets its own views and in-context views, written as
# release 1.0's are. The top is release 1.1's routed database, copied unchanged into a variant of its own
# and streamed again with the new bank's GDS.
SRAM_CG_BANK_FINAL = $(BANK_WORK)/results/asap7/l2f_bank/sram_cg
SRAM_CG_BANK_VIEWS = $(BANK_WORK)/views_sram_cg
SRAM_CG_CONTEXT_VIEWS = $(BANK_WORK)/views_context_sram_cg
SRAM_CG_VIEW_VARS = BANK_VIEWS=$(SRAM_CG_BANK_VIEWS) BANK_CONTEXT_VIEWS=$(SRAM_CG_CONTEXT_VIEWS) \
	BANK_VIEW_SOURCE=$(SRAM_CG_BANK_FINAL)/6_final.odb
SRAM_CG_CONTEXT_FILES = $(SRAM_CG_CONTEXT_VIEWS)/l2f_bank.lef \
	$(foreach corner,SS TT FF,$(SRAM_CG_CONTEXT_VIEWS)/l2f_bank_$(corner).lib)

.PHONY: sram-cg-views sram-cg-top

sram-cg-views:
	$(MAKE) --no-print-directory -j3 $(SRAM_CG_VIEW_VARS) $(SRAM_CG_CONTEXT_FILES)

# TOP
SRAM_CG_TOP = build/l2f_top/results/asap7/l2f_top/sram_cg
SRAM_CG_TOP_START = build/l2f_top/results/asap7/l2f_top/wb_sent
SRAM_CG_TOP_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc

sram-cg-top: $(SRAM_CG_TOP)/6_final.gds

$(SRAM_CG_TOP)/6_final.gds: $(SRAM_CG_TOP_START)/6_final.gds $(SRAM_CG_BANK_FINAL)/6_final.gds
	$(MAKE) --no-print-directory sram-cg-views
	@mkdir -p $(SRAM_CG_TOP) $(TOP_LOGS:/base=/sram_cg)
	cp $(addprefix $(SRAM_CG_TOP_START)/,$(SRAM_CG_TOP_FILES)) $(SRAM_CG_TOP)/
	$(TOP_ORFS_COMMON) BANK_VIEW_DIR=$(abspath $(SRAM_CG_CONTEXT_VIEWS)) \
	  TOP_BANK_GDS=$(abspath $(SRAM_CG_BANK_FINAL)/6_final.gds) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  FLOW_VARIANT=sram_cg do-gds
	@for file in $(SRAM_CG_TOP_FILES); do \
	  cmp -s $(SRAM_CG_TOP_START)/$$file $(SRAM_CG_TOP)/$$file \
	    || { echo "FAIL sram_cg: the top's $$file differs from release 1.1's"; exit 1; }; \
	done

# HAND-OFF OF RELEASE 1.2
# Both levels' views from the new bank and the unchanged top, written as release 1.0's are. The bank's LEF
# must equal release 1.0's but for its first line, which names the database (make sram-cg-interface). The
# top's LEF must equal release 1.0's committed file the same way, and the hand-off then carries that file.
SRAM_CG_HANDOFF = build/handoff_sram_cg
SRAM_CG_HANDOFF_VARS = HANDOFF_WORK=$(SRAM_CG_HANDOFF) TOP_VARIANT=sram_cg TOP_VIEWS=$(SRAM_CG_CONTEXT_VIEWS) \
	TOP_HANDOFF_BANK_VIEWS=$(SRAM_CG_CONTEXT_VIEWS) BANK_HANDOFF_ODB=$(SRAM_CG_BANK_FINAL)/6_final.odb \
	TOP_BANK_GDS=$(SRAM_CG_BANK_FINAL)/6_final.gds
SRAM_CG_COMMITTED = views/release_1_2

.PHONY: sram-cg-handoff sram-cg-handoff-commit

sram-cg-handoff:
	$(MAKE) --no-print-directory -j3 handoff $(SRAM_CG_HANDOFF_VARS)
	@tail -n +2 $(SRAM_CG_HANDOFF)/l2f_top/l2f_top.lef > $(SRAM_CG_HANDOFF)/l2f_top_lef_body.new
	@tail -n +2 views/l2f_top.lef > $(SRAM_CG_HANDOFF)/l2f_top_lef_body.release_1_0
	@cmp $(SRAM_CG_HANDOFF)/l2f_top_lef_body.new $(SRAM_CG_HANDOFF)/l2f_top_lef_body.release_1_0 \
	  || { echo "FAIL hand-off: the top's LEF differs from release 1.0's"; exit 1; }
	@cmp -s views/l2f_top.lef $(SRAM_CG_HANDOFF)/l2f_top/l2f_top.lef || cp views/l2f_top.lef $(SRAM_CG_HANDOFF)/l2f_top/l2f_top.lef
	@echo "PASS hand-off: the top's LEF equals release 1.0's"
	$(MAKE) --no-print-directory sram-cg-interface SRAM_CG_INTERFACE_NEW=$(SRAM_CG_HANDOFF)/l2f_bank
	$(MAKE) --no-print-directory $(SRAM_CG_HANDOFF)/MANIFEST $(SRAM_CG_HANDOFF_VARS)

sram-cg-handoff-commit: sram-cg-handoff
	@mkdir -p $(SRAM_CG_COMMITTED)
	cp $(addprefix $(SRAM_CG_HANDOFF)/l2f_bank/,l2f_bank.lef $(HANDOFF_CORNERS:%=l2f_bank_%.lib)) \
	  $(addprefix $(SRAM_CG_HANDOFF)/l2f_top/,l2f_top.lef $(HANDOFF_CORNERS:%=l2f_top_%.lib) \
	  $(HANDOFF_CORNERS:%=l2f_top_%_early.lib)) $(SRAM_CG_HANDOFF)/MANIFEST $(SRAM_CG_COMMITTED)/

# SIGN-OFF
# The bank's configuration, then the top's, which reads the new bank's in-context views, GDS and sign-off
# report. Each report is copied where the IR-split fault of a release run reads it.
SRAM_CG_BANK_SIGNOFF_OUT = build/signoff/l2f_bank_sram_cg
SRAM_CG_TOP_SIGNOFF_OUT = build/signoff/l2f_top_sram_cg
SRAM_CG_TOP_SIGNOFF_VARS = -D bank_views=$(SRAM_CG_CONTEXT_VIEWS) -D bank_gds=$(SRAM_CG_BANK_FINAL)/6_final.gds \
	-D bank_report=$(SRAM_CG_BANK_SIGNOFF_OUT)/report.json

.PHONY: sram-cg-bank-signoff sram-cg-top-signoff sram-cg-bank-record sram-cg-top-record

sram-cg-bank-signoff:
	signoff run signoff/l2f_bank_sram_cg.toml --out $(SRAM_CG_BANK_SIGNOFF_OUT) -j $(SIGNOFF_CORES) \
	  $(SIGNOFF_FLAGS) 2>&1 | tee $(SRAM_CG_WORK)/bank_signoff.log | tail -40; exit $${PIPESTATUS[0]}
	mkdir -p $(TARGETS_RUNS)/l2f_bank_sram_cg
	cp $(SRAM_CG_BANK_SIGNOFF_OUT)/report.json $(TARGETS_RUNS)/l2f_bank_sram_cg/report.json

sram-cg-top-signoff:
	signoff run signoff/l2f_top_sram_cg.toml --out $(SRAM_CG_TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) \
	  $(SRAM_CG_TOP_SIGNOFF_VARS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SRAM_CG_WORK)/top_signoff.log | tail -40; \
	  exit $${PIPESTATUS[0]}
	mkdir -p $(TARGETS_RUNS)/l2f_top_sram_cg
	cp $(SRAM_CG_TOP_SIGNOFF_OUT)/report.json $(TARGETS_RUNS)/l2f_top_sram_cg/report.json

sram-cg-bank-record:
	signoff run signoff/l2f_bank_sram_cg.toml --record --only $(RECORD_CHECKS),ir \
	  --out build/release/record_bank_sram_cg -j $(SIGNOFF_CORES)
	mkdir -p $(TARGETS_RUNS)/l2f_bank_sram_cg
	cp build/release/record_bank_sram_cg/report.json $(TARGETS_RUNS)/l2f_bank_sram_cg/report.json

sram-cg-top-record:
	signoff run signoff/l2f_top_sram_cg.toml --record --only $(RECORD_CHECKS),ir \
	  --out build/release/record_top_sram_cg -j $(TOP_SIGNOFF_JOBS) $(SRAM_CG_TOP_SIGNOFF_VARS)
	mkdir -p $(TARGETS_RUNS)/l2f_top_sram_cg
	cp build/release/record_top_sram_cg/report.json $(TARGETS_RUNS)/l2f_top_sram_cg/report.json

# OWN CHECKS
# Flat timing of both levels in both modes, the clock report, the hold, SLVT and floorplan shares, scan
# shift through every chain and the reset check on the patched RTL. They read extractions of their own of
# the new bank and of the unchanged top.
SRAM_CG_TARGETS_WORK = build/targets/sram_cg
SRAM_CG_TARGETS = TOP_VARIANT=sram_cg TARGETS_WORK=$(SRAM_CG_TARGETS_WORK) \
	TARGETS_BANK_ODB=$(SRAM_CG_BANK_FINAL)/6_final.odb \
	TARGETS_TOP_RUN=$(SRAM_CG_TARGETS_WORK)/extracted/l2f_top \
	TARGETS_BANK_RUN=$(SRAM_CG_TARGETS_WORK)/extracted/l2f_bank

.PHONY: sram-cg-extract sram-cg-checks sram-cg-check-scan sram-cg-check-scan-bank sram-cg-check-scan-top
.PHONY: sram-cg-target-ir sram-cg-check-model sram-cg-check-model-bank sram-cg-check-model-top sram-cg-own

sram-cg-extract:
	$(MAKE) --no-print-directory targets-extract-bank targets-extract-top $(SRAM_CG_TARGETS)

sram-cg-checks: sram-cg-extract
	@$(MAKE) --no-print-directory -k flat-timing clock-report target-hold target-slvt target-floorplan \
	  check-reset-x-sram-cg $(SRAM_CG_TARGETS)

sram-cg-check-scan: sram-cg-check-scan-bank sram-cg-check-scan-top

sram-cg-check-scan-bank:
	SCAN_WORK=$(CHECKS_WORK)/scan_sram_cg SCAN_BANK_NETLIST=$(SRAM_CG_BANK_FINAL)/6_final.v tests/scan/run.sh bank

sram-cg-check-scan-top:
	SCAN_WORK=$(CHECKS_WORK)/scan_sram_cg SCAN_BANK_NETLIST=$(SRAM_CG_BANK_FINAL)/6_final.v \
	  SCAN_TOP_NETLIST=$(SRAM_CG_TOP)/6_final.v tests/scan/run.sh top

sram-cg-target-ir:
	$(MAKE) --no-print-directory target-ir TARGETS_WORK=$(SRAM_CG_TARGETS_WORK) \
	  TARGETS_TOP_RUN=$(SRAM_CG_TOP_SIGNOFF_OUT) TARGETS_BANK_RUN=$(SRAM_CG_BANK_SIGNOFF_OUT) \
	  TARGETS_IR_TOP_NAME=l2f_top_sram_cg TARGETS_IR_BANK_NAME=l2f_bank_sram_cg

# The new models against flat timing: the bank's own, and the top's with its early copies
sram-cg-check-model: sram-cg-check-model-bank sram-cg-check-model-top

sram-cg-check-model-bank:
	$(MAKE) --no-print-directory check-model-bank MODEL_CHECK_WORK=build/model_check_sram_cg \
	  MODEL_BANK_SS=$(SRAM_CG_HANDOFF)/l2f_bank/l2f_bank_SS.lib MODEL_BANK_FF=$(SRAM_CG_HANDOFF)/l2f_bank/l2f_bank_FF.lib \
	  TARGETS_BANK_RUN=$(SRAM_CG_TARGETS_WORK)/extracted/l2f_bank

sram-cg-check-model-top:
	$(MAKE) --no-print-directory check-model-top MODEL_CHECK_WORK=build/model_check_sram_cg \
	  MODEL_TOP_SS=$(SRAM_CG_HANDOFF)/l2f_top/l2f_top_SS.lib MODEL_TOP_FF=$(SRAM_CG_HANDOFF)/l2f_top/l2f_top_FF.lib \
	  MODEL_TOP_SS_EARLY=$(SRAM_CG_HANDOFF)/l2f_top/l2f_top_SS_early.lib \
	  MODEL_TOP_FF_EARLY=$(SRAM_CG_HANDOFF)/l2f_top/l2f_top_FF_early.lib \
	  TARGETS_TOP_RUN=$(SRAM_CG_TARGETS_WORK)/extracted/l2f_top TARGETS_BANK_RUN=$(SRAM_CG_TARGETS_WORK)/extracted/l2f_bank

sram-cg-own:
	@$(MAKE) --no-print-directory -k sram-cg-checks sram-cg-check-model sram-cg-check-scan sram-cg-interface

# DRC WINDOWS OF THE CHANGE
# Sign-off's drc judges a drawn third of the bank's 10 um windows. The runs below add their own draws, and
# tools/changed_windows.py then fails unless every window that holds a wire of a net that the change routed
# or whose wires its repair stage touched was judged by one of the runs, and each extra run must pass its
# drc check.
SRAM_CG_DRC_SEEDS ?= 1 2 3 4 5 6
SRAM_CG_DRC_JOBS ?= 4
SRAM_CG_LAYOUT_RECORD = $(SRAM_CG_BANK_FINAL)/sram_cg_changes.json

.PHONY: sram-cg-drc-windows signoff-sram-cg
sram-cg-drc-windows:
	@test -f $(SRAM_CG_BANK_SIGNOFF_OUT)/report.json || { echo "FAIL no sign-off run of the bank in $(SRAM_CG_BANK_SIGNOFF_OUT)"; exit 1; }
	@for seed in $(SRAM_CG_DRC_SEEDS); do \
	  out=build/signoff/l2f_bank_sram_cg_drc_seed_$$seed; \
	  signoff run signoff/l2f_bank_sram_cg.toml --only drc --seed $$seed -j $(SRAM_CG_DRC_JOBS) --out $$out \
	    > $(SRAM_CG_WORK)/drc_seed_$$seed.log 2>&1; \
	  python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["drc"]["status"]; \
	    print("drc --seed " + sys.argv[2] + ": " + status); sys.exit(status != "pass")' \
	    $$out/report.json $$seed || exit 1; \
	done
	python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  names = list(json.load(open(sys.argv[2]))) + [name.replace("[", "\\[").replace("]", "\\]") for name in record["repaired"]["held"]]; \
	  open(sys.argv[3], "w").write("\n".join(names) + "\n")' \
	  $(SRAM_CG_LAYOUT_RECORD) $(SRAM_CG_LAYOUT_WORK)/sessions/changed_nets.json $(SRAM_CG_WORK)/drc_nets.txt
	$(PYTHON_EXE) tools/changed_windows.py $(SRAM_CG_LAYOUT_WORK)/sessions/routed_wires.json $(SRAM_CG_BANK_SIGNOFF_OUT)/drc \
	  $(foreach seed,$(SRAM_CG_DRC_SEEDS),build/signoff/l2f_bank_sram_cg_drc_seed_$(seed)/drc) \
	  --def $(SRAM_CG_BANK_FINAL)/6_final.def --nets $(SRAM_CG_WORK)/drc_nets.txt --die 107.136 97.2

# FULL SIGN-OFF OF RELEASE 1.2
# After release 1.1 (make signoff-change): the patched bank, its layout change and views, the top streamed
# again, the hand-off, both sign-offs and the own checks.
signoff-sram-cg: signoff-change
	$(MAKE) --no-print-directory sram-cg-synth
	$(MAKE) --no-print-directory sram-cg-final
	$(MAKE) --no-print-directory -j3 handoff-bank HANDOFF_WORK=$(SRAM_CG_HANDOFF) \
	  BANK_HANDOFF_ODB=$(SRAM_CG_BANK_FINAL)/6_final.odb
	$(MAKE) --no-print-directory sram-cg-top sram-cg-extract
	$(MAKE) --no-print-directory sram-cg-handoff
	$(MAKE) --no-print-directory sram-cg-bank-signoff
	$(MAKE) --no-print-directory sram-cg-top-signoff
	$(MAKE) --no-print-directory -k sram-cg-own sram-cg-target-ir sram-cg-drc-windows
