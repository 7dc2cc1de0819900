# RELEASE 1.2: SRAM CLOCK GATING
# The bank's RTL change is a patch in eco/sram_cg, applied to a copy after the release 1.1 patches, so that
# rtl/ still builds release 1.0 and the release 1.1 sources stay as they were signed off.
SRAM_CG_WORK = build/eco/sram_cg
SRAM_CG_SRC = $(SRAM_CG_WORK)/src
SRAM_CG_PATCHES = $(addprefix eco/wb_sent/,rtl.patch model.patch bench.patch) eco/sram_cg/rtl.patch

.PHONY: sram-cg-sources sram-cg-synth check-reset-x-sram-cg

# CI builds the copy from two check lists at once, so the copy is made under a lock.
sram-cg-sources:
	@mkdir -p $(SRAM_CG_WORK)
	@flock $(SRAM_CG_WORK)/sources.lock $(MAKE) --no-print-directory $(SRAM_CG_SRC)/sources.sum

# Every patch must apply exactly. A hunk that lands at an offset also stops the build, because it means
# that the patch was written against other sources than these.
$(SRAM_CG_SRC)/sources.sum: FORCE
	@rm -rf $(SRAM_CG_SRC).new
	@mkdir -p $(SRAM_CG_SRC).new
	@cp -r rtl model tb $(SRAM_CG_SRC).new/
	@for file in $(SRAM_CG_PATCHES); do \
	  test -f $$file || { echo "FAIL sram_cg: $$file is missing"; exit 1; }; \
	  patch -d $(SRAM_CG_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$file > $(SRAM_CG_SRC).new.log 2>&1 \
	    || { cat $(SRAM_CG_SRC).new.log; echo "FAIL sram_cg: $$file does not apply"; exit 1; }; \
	  ! grep -i 'offset\|fuzz' $(SRAM_CG_SRC).new.log || { echo "FAIL sram_cg: $$file applies only at an offset"; exit 1; }; \
	done
	@rm -f $(SRAM_CG_SRC).new.log
	@! find $(SRAM_CG_SRC).new -name '*.rej' -o -name '*.orig' | grep . || { echo "FAIL sram_cg: leftovers of a patch"; exit 1; }
	@mkdir -p $(SRAM_CG_SRC)
	@rsync -rc --delete --exclude sources.sum $(SRAM_CG_SRC).new/ $(SRAM_CG_SRC)/
	@rm -rf $(SRAM_CG_SRC).new
	@(cd $(SRAM_CG_SRC) && find rtl model tb -type f | sort | xargs sha256sum) > $@.new
	@$(call keep_if_changed,$@)
	@echo "sram_cg: $(words $(SRAM_CG_PATCHES)) patches applied in $(SRAM_CG_SRC)"

# SYNTHESIS OF THE PATCHED BANK
# The reference for equivalence: the bank's own flow configuration, settings and cells, as its 1_synth rule
# runs them, on the patched files in a work folder of its own.
SRAM_CG_SYNTH_WORK = $(SRAM_CG_WORK)/synth
SRAM_CG_SYNTH_RESULTS = $(SRAM_CG_SYNTH_WORK)/results/asap7/l2f_bank/base
SRAM_CG_SYNTH_REPORTS = $(SRAM_CG_SYNTH_WORK)/reports/asap7/l2f_bank/base
SRAM_CG_SYNTH_LOGS = $(SRAM_CG_SYNTH_WORK)/logs/asap7/l2f_bank/base
SRAM_CG_NETLIST = $(SRAM_CG_SYNTH_RESULTS)/1_2_yosys.v
SRAM_CG_BANK_FILES = $(addprefix $(SRAM_CG_SRC)/rtl/,$(shell grep -o 'l2f_[a-z_]*\.sv' $(BANK_CONFIG)))

SRAM_CG_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(SRAM_CG_SYNTH_WORK)) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) BANK_VERILOG_FILES='$(abspath $(SRAM_CG_BANK_FILES))'

sram-cg-synth: $(SRAM_CG_NETLIST)

$(SRAM_CG_WORK)/synth.sum: $(SRAM_CG_SRC)/sources.sum FORCE
	@{ sha256sum $(SRAM_CG_BANK_FILES) constraints/l2f_bank_func.sdc; \
	  echo "$(call flow_settings,$(BANK_CONFIG),$(filter-out VERILOG_FILES,$(BANK_SYNTH_SETTINGS)))"; \
	  echo '$(BANK_SYNTH_DONT_USE)'; } > $@.new
	@$(call keep_if_changed,$@)

$(SRAM_CG_NETLIST): $(SRAM_CG_WORK)/synth.sum
	$(SRAM_CG_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(SRAM_CG_SYNTH_LOGS)/1_synth.log || \
	  { echo "error: the SDC names objects that do not exist"; rm -f $@; false; }
	python3 tools/cells_by_unit.py $@ l2f_bank --macro fakeram_256x64 \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef \
	  > $(SRAM_CG_SYNTH_REPORTS)/cells_by_unit.rpt
	cat $(SRAM_CG_SYNTH_REPORTS)/cells_by_unit.rpt

# RESET CHECK OF THE PATCHED RTL
# Icarus reports a failed assertion on the log and still ends the run with the reset check's verdict, so
# the log is searched for one as well.
check-reset-x-sram-cg: sram-cg-sources
	RESET_X_WORK=$(SRAM_CG_WORK)/reset_x tests/reset_x/run.sh $(SRAM_CG_SRC)/rtl
	@! grep -m 2 -A 1 '^ERROR: ' $(SRAM_CG_WORK)/reset_x/sim.log || \
	  { echo "FAIL reset_x: an assertion failed, log in $(SRAM_CG_WORK)/reset_x/sim.log"; exit 1; }

# CI
.PHONY: ci-function-sram-cg-bank ci-function-sram-cg-top ci-mutants-sram-cg-bank
ci-function-sram-cg-bank: sram-cg-sources
	signoff run signoff/l2f_bank_sram_cg.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(CI_WORK)/sram_cg_bank_function

ci-function-sram-cg-top: sram-cg-sources
	signoff run signoff/l2f_top_sram_cg.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(CI_WORK)/sram_cg_top_function

ci-mutants-sram-cg-bank: sram-cg-sources
	signoff run signoff/l2f_bank_sram_cg.toml --only mutants -j $(CI_JOBS) --out $(CI_WORK)/sram_cg_bank_mutants
