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
