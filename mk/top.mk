# TOP LEVEL
TOP_WORK = build/l2f_top
TOP_CONFIG = flow/l2f_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/l2f_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/l2f_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/l2f_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
# The bank's in-context models (mk/flow.mk)
TOP_VIEWS ?= $(BANK_CONTEXT_VIEWS)
TOP_BANK_VIEWS = $(TOP_VIEWS)/l2f_bank.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/l2f_bank_$(corner).lib)
# Synthesis, floorplan and placement may take earlier views of the bank, written from its placed database,
# so that the top can be placed while the bank is routed. Their ideal clock matches the top's own before its
# tree. The tree and every later stage take TOP_VIEWS, since the taps are balanced to the bank's clock
# arrival in its final views.
TOP_EARLY_VIEWS ?= $(TOP_VIEWS)
TOP_EARLY_BANK_VIEWS = $(TOP_EARLY_VIEWS)/l2f_bank.lef $(foreach corner,SS TT FF,$(TOP_EARLY_VIEWS)/l2f_bank_$(corner).lib)
TOP_BANK_GDS ?= build/l2f_bank/results/asap7/l2f_bank/eco/6_final.gds
TOP_CORES ?= 12

# The platform overwrites DONT_USE_CELLS, so it must come from the command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and left to placed
# repair, for the paths that need it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

# A run can take its RTL from a copy (TOP_RTL_DIR), so that files saved in rtl/
# meanwhile neither change it nor start its synthesis again.
TOP_RTL_DIR ?= rtl
TOP_RTL_FILES = $(addprefix $(TOP_RTL_DIR)/,$(shell grep -o 'l2f_[a-z_]*\.sv' $(TOP_CONFIG)))

TOP_ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	TOP_RTL='$(abspath $(TOP_RTL_FILES))' \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	TOP_BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
	NUM_CORES=$(TOP_CORES)
TOP_ORFS = $(TOP_ORFS_COMMON) BANK_VIEW_DIR=$(abspath $(TOP_VIEWS))
TOP_ORFS_EARLY = $(TOP_ORFS_COMMON) BANK_VIEW_DIR=$(abspath $(TOP_EARLY_VIEWS))

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)

# STAGE INPUTS
# A stage's stamp holds the sums of its scripts and of the flow configuration
# up to the section of the next stage. A stamp is replaced only when its text
# changes, so a stage reruns on new content and not on a new date. The stages
# call the flow's steps without its own dependencies, so that an RTL file
# saved during a run cannot start a second synthesis.
TOP_SYNTH_FILES = $(TOP_RTL_FILES) constraints/l2f_top_func.sdc $(TOP_EARLY_VIEWS)/l2f_bank.lef \
	$(TOP_EARLY_VIEWS)/l2f_bank_SS.lib
TOP_FLOORPLAN_FILES = flow/l2f_top/floorplan.tcl flow/l2f_top/pins.tcl flow/l2f_top/pdn.tcl flow/l2f_top/supply_pins.tcl \
	flow/l2f_top/setup.tcl \
	flow/lib/scan_swap.tcl $(TOP_EARLY_VIEWS)/l2f_bank_FF.lib
TOP_PLACE_FILES = flow/l2f_top/global_place.tcl flow/l2f_top/scan_return.tcl flow/lib/scan_stitch.tcl \
	flow/lib/placement_checks.tcl flow/lib/repair_placed.tcl flow/lib/spare_cells.tcl
TOP_CTS_FILES = flow/l2f_top/clock.tcl flow/l2f_top/clock_repair.tcl flow/lib/clock_leaf_split.tcl \
	flow/lib/extracted_slew.tcl $(TOP_VIEWS)/l2f_bank_SS.lib \
	$(TOP_VIEWS)/l2f_bank_FF.lib
TOP_GRT_FILES = flow/l2f_top/global_route.tcl flow/l2f_top/global_route_repair.tcl flow/lib/extracted_slew.tcl
TOP_ROUTE_FILES =
TOP_FINAL_FILES =

TOP_SYNTH_NEXT = FLOORPLAN
TOP_FLOORPLAN_NEXT = PLACEMENT
TOP_PLACE_NEXT = CLOCK TREE
TOP_CTS_NEXT = ROUTING
TOP_GRT_NEXT = FINISH
TOP_ROUTE_NEXT = FINISH
TOP_FINAL_NEXT = END

TOP_STAGES = synth floorplan place cts grt route final
top_stage_name = $(shell echo $(1) | tr a-z A-Z)

# The bank views are built before any stamp is summed. In a clean build the synthesis stamp was once summed
# before the views existed, and its next sum, with them, started the whole top again.
$(TOP_STAGES:%=$(TOP_STAMPS)/%.sum): $(TOP_STAMPS)/%.sum: FORCE | $(TOP_EARLY_BANK_VIEWS) $(TOP_BANK_VIEWS)
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_$(call top_stage_name,$*)_FILES) </dev/null || exit 1; \
	  sed '/^# $(TOP_$(call top_stage_name,$*)_NEXT)$$/,$$d' $(TOP_CONFIG) | sha256sum; \
	  $(if $(filter synth,$*),echo '$(TOP_SYNTH_DONT_USE)';) } > $@.new
	@$(call keep_if_changed,$@)

# STAGES
# Cells by unit, submodules included. The line of l2f_top also counts the eight
# banks.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sum | $(TOP_EARLY_BANK_VIEWS)
	$(TOP_ORFS_EARLY) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	grep -A 12 '=== design hierarchy ===' $(TOP_REPORTS)/synth_stat.txt | grep ' l2f_' \
	  | tee $(TOP_REPORTS)/cells_by_unit.rpt

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS_EARLY) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS_EARLY) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sum | $(TOP_BANK_VIEWS)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts
	cat $(TOP_REPORTS)/4_clock_insertion.rpt

# Global routing is where a change is judged: its congestion report and the
# timing on its parasitics come before hours of detailed routing.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS merge is the only step that reads the bank's GDS, so the top can be
# finished and go through its ECO before the bank is done.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_BANK_GDS)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-gds

# ECO
# Rounds on the routed top as it stands: repair, route again where cells
# changed, extract again, and a second round while a corner misses its slack
# by the script's limit; then fill and the finish steps. It writes the eco
# variant beside the base one, and the top is signed off on that variant
# (TOP_VARIANT).
# The round takes one extraction of its own, so that it need not wait for a
# sign-off run; TOP_ECO_EXTRACT= (empty) takes sign-off's parasitics instead.
TOP_ECO_EXTRACT ?= 1
# The round may take other bank views than the stages before it (TOP_ECO_VIEWS), without a new tree.
TOP_ECO_VIEWS ?= $(TOP_VIEWS)
TOP_ORFS_ECO = $(TOP_ORFS_COMMON) BANK_VIEW_DIR=$(abspath $(TOP_ECO_VIEWS))
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/l2f_top/eco
TOP_ECO_SIGNOFF ?= build/signoff/l2f_top
TOP_ECO_SPEF = $(TOP_RESULTS)/6_final_eco_input.spef
TOP_ECO_PARASITICS = $(if $(TOP_ECO_EXTRACT),WC $(abspath $(TOP_ECO_SPEF)) BC $(abspath $(TOP_ECO_SPEF)),\
	WC $(abspath $(TOP_ECO_SIGNOFF))/parasitics/SS.spef BC $(abspath $(TOP_ECO_SIGNOFF))/parasitics/FF.spef)
top-eco:
	$(if $(TOP_ECO_EXTRACT),$(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) EXTRACT_SPEF=$(abspath $(TOP_ECO_SPEF)))
	$(TOP_ORFS_ECO) DONT_USE_CELLS='$(TOP_DONT_USE)' FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/l2f_top/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) ECO_PARASITICS='$(TOP_ECO_PARASITICS)'
	$(TOP_ORFS_ECO) DONT_USE_CELLS='$(TOP_DONT_USE)' FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb flow/l2f_top/eco.tcl flow/lib/extracted_slew.tcl \
  flow/lib/split_loads.tcl flow/lib/clock_leaf_split.tcl
	$(MAKE) --no-print-directory top-eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_BANK_GDS)
	$(TOP_ORFS_ECO) DONT_USE_CELLS='$(TOP_DONT_USE)' FLOW_VARIANT=eco do-gds

# SIGN-OFF
# The full run of every check. It reads the final database and GDS, the bank's
# final GDS and views, and the design's sources and bench, so it reruns when
# any of them changes.
TOP_SIGNOFF_OUT = build/signoff/l2f_top
TOP_SIGNOFF_JOBS ?= 7
TOP_VARIANT ?= eco
TOP_SIGNOFF_RESULTS = $(TOP_WORK)/results/asap7/l2f_top/$(TOP_VARIANT)
TOP_SIGNOFF_FILES = $(TOP_SIGNOFF_RESULTS)/6_final.odb $(TOP_SIGNOFF_RESULTS)/6_final.gds $(TOP_RESULTS)/1_2_yosys.v \
	signoff/l2f_top.toml signoff/l2f_top.limits.toml designs/l2f_top.json constraints/l2f_top_func.sdc \
	constraints/l2f_top_shift.sdc $(TOP_BANK_GDS) $(TOP_BANK_VIEWS) $(TOP_BANK_REPORT) \
	$(wildcard rtl/*.sv tb/*.sv model/*.sv) $(wildcard signoff/pending)

$(TOP_STAMPS)/signoff.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_SIGNOFF_FILES) </dev/null > $@.new
	@$(call keep_if_changed,$@)

# A run that took copies of the bank's views and GDS is judged against those
# copies and the bank's sign-off report on that GDS (TOP_BANK_REPORT).
TOP_BANK_REPORT ?= build/signoff/l2f_bank/report.json
TOP_SIGNOFF_VARS = -D top_variant=$(TOP_VARIANT) -D bank_views=$(TOP_VIEWS) -D bank_gds=$(TOP_BANK_GDS) \
	-D bank_report=$(TOP_BANK_REPORT)

$(TOP_SIGNOFF_OUT)/report.json: $(TOP_STAMPS)/signoff.sum
	signoff run signoff/l2f_top.toml --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_VARS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(TOP_WORK)/signoff.log | tail -40
	test -f $@
	$(MAKE) --no-print-directory targets-copy-run-top

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-odb top-eco-final
.PHONY: top-signoff top-early
.PHONY: top-picture
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-eco-odb: $(TOP_ECO_RESULTS)/6_final.odb
top-eco-final: $(TOP_ECO_RESULTS)/6_final.gds
top-signoff: $(TOP_SIGNOFF_OUT)/report.json

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/l2f_top.toml --early $(TOP_RESULTS)/3_place.odb

# LAYOUT PICTURES
TOP_PICTURE_STAGE ?= 3_place
TOP_PICTURE ?= runs/l2f_top_place.png
TOP_PICTURE_WIDTH ?= 1200
TOP_PICTURE_WIRES ?=
top-picture:
	echo 'read_db $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb; write_def $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def' | \
	  openroad -no_init -no_splash -exit -threads 1
	$(PYTHON_EXE) tools/layout_picture.py $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def $(TOP_PICTURE) \
	  --width $(TOP_PICTURE_WIDTH) $(if $(TOP_PICTURE_WIRES),--wires $(TOP_PICTURE_WIRES)) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_LEFS) \
	  $(TOP_VIEWS)/l2f_bank.lef

# The hand-off sessions of the top link the bank's model of their corner, and the manifest names the bank's
# views as sources; each is built first if it is
# missing. Here and not in mk/handoff.mk, which make reads before TOP_VIEWS is set.
$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/l2f_top_%.sum): $(HANDOFF_STAMPS)/l2f_top_%.sum: | $(TOP_HANDOFF_BANK_VIEWS)/l2f_bank_%.lib
$(HANDOFF_WORK)/MANIFEST: | $(TOP_HANDOFF_BANK_VIEWS)/l2f_bank.lef $(HANDOFF_CORNERS:%=$(TOP_HANDOFF_BANK_VIEWS)/l2f_bank_%.lib)
