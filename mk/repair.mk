# RELEASE 1.4: FLUSH ORDER, SHARED RESPONSE PORT, TIMED SCAN ENABLE AND SNOOP ORDER
# The RTL, bench and model changes are patches in eco/repair (release 1.3) and eco/snoop_order, applied to a
# copy after those of releases 1.1 and 1.2. The top is laid out again from that copy, on the bank of release
# 1.2, whose layout is unchanged.
# Variables of mk/sram_cg*.mk, which make reads after this file, are written out here where a rule's target
# or prerequisites need them.
REPAIR_WORK = build/eco/repair
REPAIR_SRC = $(REPAIR_WORK)/src
REPAIR_PATCHES = eco/wb_sent/rtl.patch eco/wb_sent/model.patch eco/wb_sent/bench.patch eco/sram_cg/rtl.patch \
	eco/repair/rtl.patch eco/repair/model.patch eco/repair/bench.patch eco/snoop_order/rtl.patch \
	eco/snoop_order/bench.patch

.PHONY: repair-sources

# CI builds the copy from several check lists at once, so the copy is made under a lock.
repair-sources:
	@mkdir -p $(REPAIR_WORK)
	@flock $(REPAIR_WORK)/sources.lock $(MAKE) --no-print-directory $(REPAIR_SRC)/sources.sum

# Every patch must apply exactly, with no offset and no fuzz.
$(REPAIR_SRC)/sources.sum: FORCE
	@rm -rf $(REPAIR_SRC).new
	@mkdir -p $(REPAIR_SRC).new
	@cp -r rtl model tb $(REPAIR_SRC).new/
	@for file in $(REPAIR_PATCHES); do \
	  test -f $$file || { echo "FAIL repair: $$file is missing"; exit 1; }; \
	  patch -d $(REPAIR_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$file > $(REPAIR_SRC).new.log 2>&1 \
	    || { cat $(REPAIR_SRC).new.log; echo "FAIL repair: $$file does not apply"; exit 1; }; \
	  ! grep -i 'offset\|fuzz' $(REPAIR_SRC).new.log || { echo "FAIL repair: $$file applies only at an offset"; exit 1; }; \
	done
	@rm -f $(REPAIR_SRC).new.log
	@! find $(REPAIR_SRC).new -name '*.rej' -o -name '*.orig' | grep . || { echo "FAIL repair: leftovers of a patch"; exit 1; }
	@mkdir -p $(REPAIR_SRC)
	@rsync -rc --delete --exclude sources.sum $(REPAIR_SRC).new/ $(REPAIR_SRC)/
	@rm -rf $(REPAIR_SRC).new
	@(cd $(REPAIR_SRC) && find rtl model tb -type f | sort | xargs sha256sum) > $@.new
	@$(call keep_if_changed,$@)
	@echo "repair: $(words $(REPAIR_PATCHES)) patches applied in $(REPAIR_SRC)"

# TOP
# The top's own flow in a work folder of its own, on the patched RTL and the release 1.2 bank's GDS.
# Synthesis, floorplan and placement take the committed hand-off views of that bank, which differ from its
# in-context views only in the slew at clk. The tree and routing take the in-context views of the release
# 1.0 bank, which are ready an hour before release 1.2's: the two banks' arcs lie within 0.67 ps of each
# other (make sram-cg-interface), and only the SRAM clock paths inside the bank differ. The ECO round,
# the hand-off, sign-off and flat timing take release 1.2's. The thread count is fixed, so that a run
# repeats.
# The release run lays the top out beside the bank's build, on committed copies of the Liberty and LEF of
# both in-context views (views/in_context, make in-context-commit), and checks them against the build's
# once the bank is done (make in-context-check). The GDS merge waits for the bank's GDS.
REPAIR_TOP_WORK = build/l2f_top_repair
REPAIR_BANK_FINAL = build/l2f_bank/results/asap7/l2f_bank/sram_cg
REPAIR_BANK_VIEWS = build/l2f_bank/views_context_sram_cg
REPAIR_TREE_VIEWS ?= build/l2f_bank/views_context
REPAIR_ECO_VIEWS ?= $(REPAIR_BANK_VIEWS)
REPAIR_TOP_CORES = 12
REPAIR_TOP_VARS = TOP_WORK=$(REPAIR_TOP_WORK) TOP_RTL_DIR=$(REPAIR_SRC)/rtl TOP_EARLY_VIEWS=views/release_1_2 \
	TOP_BANK_GDS=$(REPAIR_BANK_FINAL)/6_final.gds TOP_CORES=$(REPAIR_TOP_CORES)

.PHONY: repair-top-place repair-top-route repair-top-odb repair-top

repair-top-place: repair-sources
	$(MAKE) --no-print-directory $(REPAIR_TOP_VARS) TOP_VIEWS=views/release_1_2 top-place

repair-top-route: repair-sources
	$(MAKE) --no-print-directory $(REPAIR_TOP_VARS) TOP_VIEWS=$(REPAIR_TREE_VIEWS) top-route

repair-top-odb: repair-sources
	$(if $(filter build/%,$(REPAIR_ECO_VIEWS)),$(MAKE) --no-print-directory sram-cg-views)
	$(MAKE) --no-print-directory $(REPAIR_TOP_VARS) TOP_VIEWS=$(REPAIR_TREE_VIEWS) TOP_ECO_VIEWS=$(REPAIR_ECO_VIEWS) \
	  top-eco-odb

repair-top: repair-top-odb
	$(MAKE) --no-print-directory $(REPAIR_TOP_VARS) TOP_VIEWS=$(REPAIR_TREE_VIEWS) TOP_ECO_VIEWS=$(REPAIR_ECO_VIEWS) \
	  top-eco-final

# IN-CONTEXT VIEWS
# Copies of the Liberty and LEF of the bank's in-context views: release 1.0's, which the top's tree and
# routing take, and release 1.2's, which its ECO rounds take. They are written by make in-context-commit
# from a build of the bank and must equal every later build byte for byte.
IN_CONTEXT_FILES = l2f_bank.lef l2f_bank_SS.lib l2f_bank_TT.lib l2f_bank_FF.lib
IN_CONTEXT_PAIRS = build/l2f_bank/views_context:views/in_context/release_1_0 \
	build/l2f_bank/views_context_sram_cg:views/in_context/release_1_2

.PHONY: in-context-views in-context-commit in-context-check
in-context-views:
	$(MAKE) --no-print-directory -j3 $(addprefix $(BANK_CONTEXT_VIEWS)/,$(IN_CONTEXT_FILES))
	$(MAKE) --no-print-directory sram-cg-views

in-context-commit: in-context-views
	@for pair in $(IN_CONTEXT_PAIRS); do \
	  mkdir -p $${pair#*:} && for file in $(IN_CONTEXT_FILES); do cp $${pair%%:*}/$$file $${pair#*:}/; done; \
	done

in-context-check:
	@status=0; for pair in $(IN_CONTEXT_PAIRS); do for file in $(IN_CONTEXT_FILES); do \
	  if [ ! -f $${pair%%:*}/$$file ]; then echo "FAIL in-context views: $${pair%%:*}/$$file was not built"; status=1; \
	  elif ! cmp -s $${pair%%:*}/$$file $${pair#*:}/$$file; then \
	    echo "FAIL in-context views: $${pair%%:*}/$$file differs from $${pair#*:}/$$file"; status=1; fi; \
	done; done; [ $$status = 0 ] && echo "in-context views: the bank's build equals the committed copies"; exit $$status

# RESET CHECK OF THE PATCHED RTL
check-reset-x-repair: repair-sources
	RESET_X_WORK=$(REPAIR_WORK)/reset_x tests/reset_x/run.sh $(REPAIR_SRC)/rtl
	@! grep -m 2 -A 1 '^ERROR: ' $(REPAIR_WORK)/reset_x/sim.log || \
	  { echo "FAIL reset_x: an assertion failed, log in $(REPAIR_WORK)/reset_x/sim.log"; exit 1; }

# HAND-OFF OF RELEASE 1.4
# Both levels' views from the new top and the unchanged bank of release 1.2, written as release 1.0's are.
REPAIR_TOP_FINAL = $(REPAIR_TOP_WORK)/results/asap7/l2f_top/eco
REPAIR_HANDOFF = build/handoff_repair
REPAIR_HANDOFF_VARS = HANDOFF_WORK=$(REPAIR_HANDOFF) TOP_WORK=$(REPAIR_TOP_WORK) TOP_VARIANT=eco \
	TOP_VIEWS=$(REPAIR_BANK_VIEWS) TOP_HANDOFF_ODB=$(REPAIR_TOP_FINAL)/6_final.odb \
	TOP_HANDOFF_BANK_VIEWS=$(REPAIR_BANK_VIEWS) BANK_HANDOFF_ODB=$(REPAIR_BANK_FINAL)/6_final.odb \
	TOP_BANK_GDS=$(REPAIR_BANK_FINAL)/6_final.gds
REPAIR_COMMITTED = views/release_1_4

.PHONY: repair-handoff repair-handoff-commit check-reset-x-repair

repair-handoff:
	$(MAKE) --no-print-directory -j3 handoff $(REPAIR_HANDOFF_VARS)
	$(MAKE) --no-print-directory $(REPAIR_HANDOFF)/MANIFEST $(REPAIR_HANDOFF_VARS)

repair-handoff-commit: repair-handoff
	@mkdir -p $(REPAIR_COMMITTED)
	cp $(addprefix $(REPAIR_HANDOFF)/l2f_bank/,l2f_bank.lef $(HANDOFF_CORNERS:%=l2f_bank_%.lib)) \
	  $(addprefix $(REPAIR_HANDOFF)/l2f_top/,l2f_top.lef $(HANDOFF_CORNERS:%=l2f_top_%.lib) \
	  $(HANDOFF_CORNERS:%=l2f_top_%_early.lib)) $(REPAIR_HANDOFF)/MANIFEST $(REPAIR_COMMITTED)/

# SIGN-OFF
# The bank's configuration, then the top's, which reads the bank's in-context views, GDS and sign-off
# report. Each report is copied where the IR-split fault of a release run reads it.
REPAIR_BANK_SIGNOFF_OUT = build/signoff/l2f_bank_repair
REPAIR_TOP_SIGNOFF_OUT = build/signoff/l2f_top_repair

.PHONY: repair-bank-signoff repair-top-signoff repair-bank-record repair-top-record

repair-bank-signoff: repair-sources
	signoff run signoff/l2f_bank_repair.toml --out $(REPAIR_BANK_SIGNOFF_OUT) -j $(SIGNOFF_CORES) \
	  $(SIGNOFF_FLAGS) 2>&1 | tee $(REPAIR_WORK)/bank_signoff.log | tail -40; exit $${PIPESTATUS[0]}
	mkdir -p build/targets/runs/l2f_bank_repair
	cp $(REPAIR_BANK_SIGNOFF_OUT)/report.json build/targets/runs/l2f_bank_repair/report.json

repair-top-signoff: repair-sources
	signoff run signoff/l2f_top_repair.toml --out $(REPAIR_TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) 2>&1 | tee $(REPAIR_WORK)/top_signoff.log | tail -40; exit $${PIPESTATUS[0]}
	mkdir -p build/targets/runs/l2f_top_repair
	cp $(REPAIR_TOP_SIGNOFF_OUT)/report.json build/targets/runs/l2f_top_repair/report.json

repair-bank-record: repair-sources
	signoff run signoff/l2f_bank_repair.toml --record --only $(RECORD_CHECKS),ir \
	  --out build/release/record_bank_repair -j $(SIGNOFF_CORES)
	mkdir -p build/targets/runs/l2f_bank_repair
	cp build/release/record_bank_repair/report.json build/targets/runs/l2f_bank_repair/report.json

repair-top-record: repair-sources
	signoff run signoff/l2f_top_repair.toml --record --only $(RECORD_CHECKS),ir \
	  --out build/release/record_top_repair -j $(TOP_SIGNOFF_JOBS)
	mkdir -p build/targets/runs/l2f_top_repair
	cp build/release/record_top_repair/report.json build/targets/runs/l2f_top_repair/report.json

# The top's IR-split fault (targets_ir_bank_over), which runs only in a release run, reads a report of the top's
# ir check that was written before the run: a run empties its own folder. The release run makes it with this
# partial run once the bank's sign-off has written the report that the top's ir check reads.
.PHONY: repair-top-ir-run
TOP_IR_JOBS ?= 6
repair-top-ir-run: repair-sources
	signoff run signoff/l2f_top_repair.toml --only ir --out build/release/ir_top_repair -j $(TOP_IR_JOBS)
	mkdir -p build/targets/runs/l2f_top_repair
	cp build/release/ir_top_repair/report.json build/targets/runs/l2f_top_repair/report.json

# OWN CHECKS
# Flat timing of both levels in both modes, the clock report, the hold, SLVT and floorplan shares, scan
# shift through every chain, the reset check on the patched RTL and the hand-off models against flat timing.
# They read extractions of their own of the new top and of the bank.
REPAIR_TARGETS_WORK = build/targets/repair
REPAIR_TARGETS = TOP_WORK=$(REPAIR_TOP_WORK) TOP_VARIANT=eco TOP_VIEWS=$(REPAIR_BANK_VIEWS) \
	TARGETS_WORK=$(REPAIR_TARGETS_WORK) \
	TARGETS_TOP_PLACED_RESULTS=$(REPAIR_TOP_WORK)/results/asap7/l2f_top/base \
	TARGETS_TOP_RESULTS=$(REPAIR_TOP_FINAL) TARGETS_TOP_LOGS=$(REPAIR_TOP_WORK)/logs/asap7/l2f_top/base \
	TARGETS_BANK_ODB=$(REPAIR_BANK_FINAL)/6_final.odb \
	TARGETS_TOP_RUN=$(REPAIR_TARGETS_WORK)/extracted/l2f_top \
	TARGETS_BANK_RUN=$(REPAIR_TARGETS_WORK)/extracted/l2f_bank

.PHONY: repair-extract repair-flat-timing repair-clock-report repair-target-hold repair-target-slvt
.PHONY: repair-target-floorplan repair-checks repair-check-scan repair-target-ir repair-check-model
.PHONY: repair-check-model-bank repair-check-model-top repair-own repair-scan-en-paths

repair-extract:
	$(MAKE) --no-print-directory targets-extract-bank targets-extract-top $(REPAIR_TARGETS)

repair-flat-timing repair-clock-report repair-target-hold repair-target-slvt repair-target-floorplan: repair-%:
	@$(MAKE) --no-print-directory $* $(REPAIR_TARGETS)

repair-checks: repair-extract
	@$(MAKE) --no-print-directory -k flat-timing clock-report target-hold target-slvt target-floorplan \
	  $(REPAIR_TARGETS)
	@$(MAKE) --no-print-directory check-reset-x-repair

repair-scan-en-paths:
	$(MAKE) --no-print-directory scan-en-paths $(REPAIR_TARGETS)

repair-check-scan:
	SCAN_WORK=$(CHECKS_WORK)/scan_repair SCAN_BANK_NETLIST=$(REPAIR_BANK_FINAL)/6_final.v tests/scan/run.sh bank
	SCAN_WORK=$(CHECKS_WORK)/scan_repair SCAN_BANK_NETLIST=$(REPAIR_BANK_FINAL)/6_final.v \
	  SCAN_TOP_NETLIST=$(REPAIR_TOP_FINAL)/6_final.v tests/scan/run.sh top

repair-target-ir:
	$(MAKE) --no-print-directory target-ir TARGETS_WORK=$(REPAIR_TARGETS_WORK) \
	  TARGETS_TOP_RUN=$(REPAIR_TOP_SIGNOFF_OUT) TARGETS_BANK_RUN=$(REPAIR_BANK_SIGNOFF_OUT) \
	  TARGETS_IR_TOP_NAME=l2f_top_repair TARGETS_IR_BANK_NAME=l2f_bank_repair

repair-check-model: repair-check-model-bank repair-check-model-top

repair-check-model-bank:
	$(MAKE) --no-print-directory check-model-bank MODEL_CHECK_WORK=build/model_check_repair \
	  MODEL_BANK_SS=$(REPAIR_HANDOFF)/l2f_bank/l2f_bank_SS.lib MODEL_BANK_FF=$(REPAIR_HANDOFF)/l2f_bank/l2f_bank_FF.lib \
	  TARGETS_BANK_RUN=$(REPAIR_TARGETS_WORK)/extracted/l2f_bank

repair-check-model-top:
	$(MAKE) --no-print-directory check-model-top MODEL_CHECK_WORK=build/model_check_repair \
	  MODEL_TOP_SS=$(REPAIR_HANDOFF)/l2f_top/l2f_top_SS.lib MODEL_TOP_FF=$(REPAIR_HANDOFF)/l2f_top/l2f_top_FF.lib \
	  MODEL_TOP_SS_EARLY=$(REPAIR_HANDOFF)/l2f_top/l2f_top_SS_early.lib \
	  MODEL_TOP_FF_EARLY=$(REPAIR_HANDOFF)/l2f_top/l2f_top_FF_early.lib \
	  TARGETS_TOP_RUN=$(REPAIR_TARGETS_WORK)/extracted/l2f_top TARGETS_BANK_RUN=$(REPAIR_TARGETS_WORK)/extracted/l2f_bank

repair-own:
	@$(MAKE) --no-print-directory -k repair-checks repair-check-model repair-check-scan

# CI
.PHONY: ci-function-repair-bank ci-function-repair-top ci-mutants-repair-bank ci-mutants-repair-top
ci-function-repair-bank: repair-sources
	signoff run signoff/l2f_bank_repair.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(CI_WORK)/repair_bank_function

ci-function-repair-top: repair-sources
	signoff run signoff/l2f_top_repair.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(CI_WORK)/repair_top_function

ci-mutants-repair-bank: repair-sources
	signoff run signoff/l2f_bank_repair.toml --only mutants -j $(CI_JOBS) --out $(CI_WORK)/repair_bank_mutants

ci-mutants-repair-top: repair-sources
	signoff run signoff/l2f_top_repair.toml --only mutants -j $(CI_JOBS) --out $(CI_WORK)/repair_top_mutants

# The top's synthesis and early check in CI take the patched RTL, against bank views written from the
# globally placed bank (mk/ci.mk).
.PHONY: ci-repair-top-synth ci-repair-top-early
ci-repair-top-synth: ci-bank-views repair-sources
	$(MAKE) --no-print-directory top-synth BANK_VIEW_SOURCE=$(CI_BANK_GPL) TOP_RTL_DIR=$(REPAIR_SRC)/rtl

ci-repair-top-early: ci-repair-top-synth
	signoff run signoff/l2f_top_repair.toml --early $(CI_TOP_SYNTH) --out $(CI_WORK)/top_early

# FULL SIGN-OFF OF RELEASE 1.4
# The bank of release 1.0 to its ECO round, the SRAM clock gates of release 1.2 on it and that bank's views,
# then the new top, the hand-off, both sign-offs and the own checks.
.PHONY: signoff-repair
signoff-repair:
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory $(BANK_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory sram-cg-synth
	$(MAKE) --no-print-directory sram-cg-final
	$(MAKE) --no-print-directory -j3 handoff-bank HANDOFF_WORK=build/handoff_sram_cg \
	  BANK_HANDOFF_ODB=$(REPAIR_BANK_FINAL)/6_final.odb
	$(MAKE) --no-print-directory targets-extract-bank TARGETS_WORK=build/targets/sram_cg \
	  TARGETS_BANK_ODB=$(REPAIR_BANK_FINAL)/6_final.odb
	$(MAKE) --no-print-directory repair-top-place
	$(MAKE) --no-print-directory repair-top
	$(MAKE) --no-print-directory repair-extract
	$(MAKE) --no-print-directory repair-handoff
	$(MAKE) --no-print-directory repair-bank-signoff
	$(MAKE) --no-print-directory repair-top-signoff
	$(MAKE) --no-print-directory -k repair-own repair-target-ir
