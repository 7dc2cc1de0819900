# RELEASE 1.1: WRITEBACK-SENT BIT
# The released RTL, reference model and bench stay as they are, so that make still rebuilds release 1.0.
# The change is a patch of each in eco/wb_sent, applied here to a copy. A patch that does not apply exactly
# (no fuzz, no offset taken as a reject) stops the build.
ECO_DIR = eco/wb_sent
ECO_WORK = build/eco/wb_sent
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/bench.patch

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/sources.sum

# The copy is made again on every call, and its sum replaced only when its text changes, so that the
# change's synthesis reruns on new content and not on a new date.
$(ECO_SRC)/sources.sum: FORCE
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
	  test -f $$file || { echo "FAIL eco: $$file is missing"; exit 1; }; \
	  patch -d $(ECO_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$file \
	    || { echo "FAIL eco: $$file does not apply to the release 1.0 sources"; exit 1; }; \
	done
	@! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep . || { echo "FAIL eco: leftovers of a patch"; exit 1; }
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete --exclude sources.sum $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@(cd $(ECO_SRC) && find rtl model tb -type f | sort | xargs sha256sum) > $@.new
	@$(call keep_if_changed,$@)
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence only: the same flow configuration, settings and bank views as the top's own
# synthesis, in a work folder of its own. Its netlist is read to find what changed, and the layout change
# maps that difference onto spare cells by hand.
ECO_SYNTH_WORK = $(ECO_WORK)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_WORK)/results/asap7/l2f_top/base/1_2_yosys.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/rtl/,$(shell grep -o 'l2f_[a-z_]*\.sv' $(TOP_CONFIG)))

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/sources.sum $(TOP_STAMPS)/synth.sum | $(TOP_EARLY_BANK_VIEWS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  TOP_RTL='$(abspath $(ECO_RTL_FILES))' WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) \
	  TOP_BANK_GDS=$(abspath $(TOP_BANK_GDS)) NUM_CORES=$(TOP_CORES) BANK_VIEW_DIR=$(abspath $(TOP_EARLY_VIEWS)) \
	  DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# LAYOUT CHANGE
# Three sessions on the routed top of release 1.0 (the eco variant): the netlist edit onto spare cells, a
# scratch session from its DEF that routes the changed nets alone while every other net is held as fixed
# special wiring, and the splice of those wires into the edited database. The result is the routed
# database of a variant of its own, which the flow's finish steps take to the final database and GDS.
ECO_VARIANT = wb_sent
ECO_START = $(TOP_ECO_RESULTS)/6_final.odb
ECO_LAYOUT_WORK = $(ECO_WORK)/layout
ECO_RESULTS = $(TOP_WORK)/results/asap7/l2f_top/$(ECO_VARIANT)
ECO_THREADS ?= 8
ECO_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(TOP_VIEWS)/l2f_bank.lef
ECO_SESSION = ECO_START_ODB=$(abspath $(ECO_START)) ECO_WORK=$(abspath $(ECO_LAYOUT_WORK)) \
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_LEFS='$(abspath $(ECO_LEFS))' ECO_THREADS=$(ECO_THREADS) \
	openroad -python -no_splash flow/l2f_top/wb_sent.py

.PHONY: eco-layout eco-final

eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_START) flow/l2f_top/wb_sent.py
	@rm -rf $(ECO_LAYOUT_WORK) && mkdir -p $(ECO_LAYOUT_WORK) $(ECO_RESULTS) $(TOP_LOGS:/base=/$(ECO_VARIANT))
	set -o pipefail; $(ECO_SESSION) patch 2>&1 | tee $(ECO_LAYOUT_WORK)/patch.log | grep -E '^(wb_sent|FAIL)'
	set -o pipefail; $(ECO_SESSION) route 2>&1 | tee $(ECO_LAYOUT_WORK)/route.log | grep -E '^(wb_sent|FAIL)'
	set -o pipefail; $(ECO_SESSION) splice 2>&1 | tee $(ECO_LAYOUT_WORK)/splice.log | grep -E '^(wb_sent|FAIL)'
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb

# CHECKS OF THE CHANGE IN CI
.PHONY: ci-function-wb-sent check-reset-x-wb-sent
ci-function-wb-sent: eco-sources
	signoff run signoff/l2f_top_wb_sent.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(CI_WORK)/wb_sent_function

check-reset-x-wb-sent: eco-sources
	RESET_X_WORK=$(CHECKS_WORK)/reset_x_wb_sent tests/reset_x/run.sh $(ECO_SRC)/rtl

# SIGN-OFF OF THE CHANGE
# The change's own configuration: the same locked limits, its [frozen] table against the routed top of
# release 1.0 and its own goals. It reads the bank's views, GDS and sign-off report as the top's does.
ECO_SIGNOFF_OUT = build/signoff/l2f_top_$(ECO_VARIANT)
ECO_SIGNOFF_FILES = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_START) \
	signoff/l2f_top_$(ECO_VARIANT).toml signoff/l2f_top.limits.toml designs/l2f_top_$(ECO_VARIANT).json \
	constraints/l2f_top_func.sdc constraints/l2f_top_shift.sdc $(TOP_BANK_GDS) $(TOP_BANK_VIEWS) $(TOP_BANK_REPORT) \
	$(ECO_SRC)/sources.sum $(wildcard signoff/pending)
ECO_SIGNOFF_VARS = -D bank_views=$(TOP_VIEWS) -D bank_gds=$(TOP_BANK_GDS) -D bank_report=$(TOP_BANK_REPORT)

.PHONY: eco-signoff eco-record
eco-signoff: $(ECO_SIGNOFF_OUT)/report.json

$(ECO_WORK)/signoff.sum: FORCE | $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST)
	@mkdir -p $(@D)
	@sha256sum $(ECO_SIGNOFF_FILES) </dev/null > $@.new
	@$(call keep_if_changed,$@)

# As at the top, a copy of the report goes where the IR-split fault of a release run reads it.
$(ECO_SIGNOFF_OUT)/report.json: $(ECO_WORK)/signoff.sum
	signoff run signoff/l2f_top_$(ECO_VARIANT).toml --out $(ECO_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) \
	  $(ECO_SIGNOFF_VARS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_WORK)/signoff.log | tail -40
	test -f $@
	mkdir -p $(TARGETS_RUNS)/l2f_top_$(ECO_VARIANT) && cp $@ $(TARGETS_RUNS)/l2f_top_$(ECO_VARIANT)/report.json

# As make top-record does, it copies its report where the IR-split fault reads it: a release run's faults
# check runs before its own report exists, and without the copy the fault's clean run has no top report.
eco-record:
	signoff run signoff/l2f_top_$(ECO_VARIANT).toml --record --only $(RECORD_CHECKS),ir \
	  --out build/release/record_$(ECO_VARIANT) -j $(TOP_SIGNOFF_JOBS) $(ECO_SIGNOFF_VARS)
	test -f build/release/record_$(ECO_VARIANT)/report.json
	mkdir -p $(TARGETS_RUNS)/l2f_top_$(ECO_VARIANT) && \
	  cp build/release/record_$(ECO_VARIANT)/report.json $(TARGETS_RUNS)/l2f_top_$(ECO_VARIANT)/report.json

# OWN CHECKS OF THE CHANGED TOP
# Flat timing in both modes, the clock report with the new sink, the hold, SLVT and floorplan shares, the
# scan shift through every chain at its new length, and the reset check on the patched RTL. They read an
# extraction of the changed top of their own, beside the bank's extraction of the release 1.0 build.
ECO_TARGETS_WORK = build/targets/$(ECO_VARIANT)
ECO_TARGETS = TOP_VARIANT=$(ECO_VARIANT) TARGETS_WORK=$(ECO_TARGETS_WORK) \
	TARGETS_TOP_RUN=$(ECO_TARGETS_WORK)/extracted/l2f_top TARGETS_BANK_RUN=$(TARGETS_EXTRACTED)/l2f_bank

.PHONY: eco-extract eco-checks eco-check-scan eco-target-ir
# The databases are read where they stand, as in mk/targets.mk, so that no check here starts a flow stage.
eco-extract:
	$(MAKE) --no-print-directory targets-extract-top $(ECO_TARGETS)
	$(MAKE) --no-print-directory targets-extract-bank

eco-checks: eco-extract
	@$(MAKE) --no-print-directory -k flat-timing clock-report target-hold target-slvt target-floorplan \
	  check-reset-x-wb-sent $(ECO_TARGETS)

eco-check-scan:
	SCAN_WORK=$(CHECKS_WORK)/scan_$(ECO_VARIANT) SCAN_BANK_NETLIST=$(BANK_ECO_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v tests/scan/run.sh top

# The IR split reads the sign-off reports of the change and of the bank.
eco-target-ir:
	$(MAKE) --no-print-directory target-ir TARGETS_WORK=$(ECO_TARGETS_WORK) TARGETS_TOP_RUN=$(ECO_SIGNOFF_OUT) \
	  TARGETS_BANK_RUN=$(BANK_SIGNOFF_OUT) TARGETS_IR_TOP_NAME=l2f_top_$(ECO_VARIANT)

# HAND-OFF OF RELEASE 1.1
# The views of the changed top, written as release 1.0's are, into a folder of their own. The change keeps
# the abstract, so the top's LEF written from it must equal release 1.0's in every line but the note that
# names its database, and the hand-off then carries release 1.0's file itself. The bank's views are
# written again from the same bank database.
ECO_HANDOFF = build/handoff_$(ECO_VARIANT)
ECO_HANDOFF_VARS = HANDOFF_WORK=$(ECO_HANDOFF) TOP_VARIANT=$(ECO_VARIANT)
ECO_VIEWS = views/release_1_1

.PHONY: eco-handoff eco-handoff-commit
eco-handoff:
	$(MAKE) --no-print-directory -j3 handoff $(ECO_HANDOFF_VARS)
	$(MAKE) --no-print-directory $(HANDOFF_TOP)/l2f_top.lef
	@if ! cmp -s $(ECO_HANDOFF)/l2f_top/l2f_top.lef $(HANDOFF_TOP)/l2f_top.lef; then \
	  tail -n +2 $(ECO_HANDOFF)/l2f_top/l2f_top.lef > $(ECO_HANDOFF)/l2f_top_lef_body.new; \
	  tail -n +2 $(HANDOFF_TOP)/l2f_top.lef > $(ECO_HANDOFF)/l2f_top_lef_body.release_1_0; \
	  cmp $(ECO_HANDOFF)/l2f_top_lef_body.new $(ECO_HANDOFF)/l2f_top_lef_body.release_1_0 \
	    || { echo "FAIL hand-off: the changed top's LEF differs from release 1.0's"; exit 1; }; \
	  cp $(HANDOFF_TOP)/l2f_top.lef $(ECO_HANDOFF)/l2f_top/l2f_top.lef; \
	fi
	@echo "PASS hand-off: the changed top's LEF equals release 1.0's"
	$(MAKE) --no-print-directory $(ECO_HANDOFF)/MANIFEST $(ECO_HANDOFF_VARS)

eco-handoff-commit: eco-handoff
	@mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_HANDOFF)/l2f_top/,l2f_top.lef $(HANDOFF_CORNERS:%=l2f_top_%.lib) \
	  $(HANDOFF_CORNERS:%=l2f_top_%_early.lib)) $(ECO_HANDOFF)/MANIFEST $(ECO_VIEWS)/

# The changed top's models and early copies against flat timing of the changed top.
ECO_MODEL_VARS = MODEL_CHECK_WORK=build/model_check_$(ECO_VARIANT) \
	MODEL_TOP_SS=$(ECO_HANDOFF)/l2f_top/l2f_top_SS.lib MODEL_TOP_FF=$(ECO_HANDOFF)/l2f_top/l2f_top_FF.lib \
	MODEL_TOP_SS_EARLY=$(ECO_HANDOFF)/l2f_top/l2f_top_SS_early.lib \
	MODEL_TOP_FF_EARLY=$(ECO_HANDOFF)/l2f_top/l2f_top_FF_early.lib \
	TARGETS_TOP_RUN=$(ECO_TARGETS_WORK)/extracted/l2f_top TARGETS_BANK_RUN=$(TARGETS_EXTRACTED)/l2f_bank

.PHONY: eco-check-model eco-own
eco-check-model:
	$(MAKE) --no-print-directory check-model-top $(ECO_MODEL_VARS)

eco-own:
	@$(MAKE) --no-print-directory -k eco-checks eco-check-model eco-check-scan

# FULL SIGN-OFF OF RELEASE 1.1
# After release 1.0's levels (make signoff): the change from the routed top, its extraction and hand-off,
# its sign-off, and its own checks.
.PHONY: signoff-change
signoff-change: signoff-top
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-extract
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory -k eco-own eco-target-ir

# The change's own paths at SS (setup) and FF (hold), for its run record
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_TARGETS_WORK)
	@for corner in SS FF; do \
	  TARGETS_CORNER=$$corner TARGETS_TOP_RUN=$(ECO_TARGETS_WORK)/extracted/l2f_top \
	  TARGETS_BANK_RUN=$(TARGETS_EXTRACTED)/l2f_bank $(TARGETS_STA) tools/targets/change_paths.tcl \
	    > $(ECO_TARGETS_WORK)/change_paths_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(clock|worst|path|FAIL)' $(ECO_TARGETS_WORK)/change_paths_$$corner.log; \
	done

# Picture of the changed area, the changed nets drawn over the cells (runs/l2f_top_wb_sent_1.png)
ECO_PICTURE ?= runs/l2f_top_wb_sent_1.png
.PHONY: eco-picture
eco-picture:
	python3 -c 'import json, sys; print("\n".join(sorted(json.load(open(sys.argv[1])))))' \
	  $(ECO_LAYOUT_WORK)/changed_nets.json > $(ECO_LAYOUT_WORK)/changed_nets.txt
	python3 tools/def_nets.py $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT_WORK)/changed_nets.def \
	  --nets $(ECO_LAYOUT_WORK)/changed_nets.txt
	$(PYTHON_EXE) tools/layout_picture.py $(ECO_RESULTS)/6_final.def $(ECO_PICTURE) --width 900 \
	  --highlight $(ECO_LAYOUT_WORK)/changed_nets.def --zoom 176 100 210 132 \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_LEFS) $(TOP_VIEWS)/l2f_bank.lef

# DRC WINDOWS OF THE CHANGE
# Sign-off's drc judges a drawn fifth of the top's 10 um windows. The change's sign-off run (no --seed) drew
# 42 of the 44 windows that hold a wire of a changed net; the runs below add their own draws, and
# tools/changed_windows.py then fails unless every one of the 44 windows was judged by one of the runs, and
# each extra run must pass its drc check. Seed 7 draws the two windows left, (34,23) and (35,21): found by
# starting seeds 1 to 7 and reading which windows each one clipped.
ECO_DRC_SEEDS ?= 7
ECO_DRC_JOBS ?= 4
.PHONY: eco-drc-windows
eco-drc-windows:
	@test -f $(ECO_SIGNOFF_OUT)/report.json || { echo "FAIL no sign-off run of the change in $(ECO_SIGNOFF_OUT)"; exit 1; }
	@for seed in $(ECO_DRC_SEEDS); do \
	  out=build/signoff/l2f_top_$(ECO_VARIANT)_drc_seed_$$seed; \
	  signoff run signoff/l2f_top_$(ECO_VARIANT).toml --only drc --seed $$seed -j $(ECO_DRC_JOBS) --out $$out \
	    $(ECO_SIGNOFF_VARS) > $(ECO_WORK)/drc_seed_$$seed.log 2>&1; \
	  python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["drc"]["status"]; \
	    print("drc --seed " + sys.argv[2] + ": " + status); sys.exit(status != "pass")' \
	    $$out/report.json $$seed || exit 1; \
	done
	$(PYTHON_EXE) tools/changed_windows.py $(ECO_LAYOUT_WORK)/routed_wires.json $(ECO_SIGNOFF_OUT)/drc \
	  $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/l2f_top_$(ECO_VARIANT)_drc_seed_$(seed)/drc) \
	  --def $(ECO_RESULTS)/6_final.def --nets $(ECO_LAYOUT_WORK)/changed_nets.json
