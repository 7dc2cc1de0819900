# SHARED
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
PYTHON_EXE ?= /opt/eda/bin/python
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Values of variables in a flow configuration, read in a make of its own so that none leaks into this one
# $(1) configuration, $(2) variable names
flow_settings = $(shell env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -s --no-print-directory -f $(1) \
  --eval 'settings: ; @printf "%s\n" $(foreach name,$(2),"$(name) = $$($(name))")' settings)
flow_setting = $(patsubst $(2)=%,%,$(subst $(2) = ,$(2)=,$(call flow_settings,$(1),$(2))))

upper = $(shell echo $(1) | tr a-z A-Z)

# Replace a stamp only when its text changes, so that a stage reruns on new content and not on a new date
define keep_if_changed
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# BANK
BANK_WORK    ?= build/l2f_bank
BANK_CONFIG  := flow/l2f_bank/config.mk
BANK_RESULTS  = $(BANK_WORK)/results/asap7/l2f_bank/base
BANK_REPORTS  = $(BANK_WORK)/reports/asap7/l2f_bank/base
BANK_LOGS     = $(BANK_WORK)/logs/asap7/l2f_bank/base
BANK_STAMPS   = $(BANK_WORK)/stamps
BANK_VIEWS    = $(BANK_WORK)/views

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_WORK)) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  $(if $(BANK_VERILOG_FILES),BANK_VERILOG_FILES='$(abspath $(BANK_VERILOG_FILES))')

# SLVT is kept out of synthesis and left to repair, for the paths that need it. Mapped freely, synthesis
# made 30% of the cells SLVT against the limit of 25%.
BANK_SYNTH_DONT_USE = $(ASAP7_DONT_USE) *_ASAP7_75t_SL

BANK_SYNTH_SETTINGS = VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  ABC_CLOCK_PERIOD_IN_PS CORNER ASAP7_USE_VT ADDITIONAL_LEFS ADDITIONAL_LIBS

# STAGE INPUTS
# A stage's stamp holds its scripts and the settings of the flow configuration up to the section of the next
# stage, so that a setting of a later stage, or a comment, reruns nothing.
BANK_SYNTH_FILES = $(or $(BANK_VERILOG_FILES),$(call flow_setting,$(BANK_CONFIG),VERILOG_FILES)) \
  constraints/l2f_bank_func.sdc
BANK_FLOORPLAN_FILES = flow/l2f_bank/floorplan.tcl flow/l2f_bank/pdn.tcl flow/lib/scan_swap.tcl
BANK_PLACE_FILES = flow/l2f_bank/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/placement_checks.tcl \
  flow/lib/repair_placed.tcl flow/lib/spare_cells.tcl
BANK_CTS_FILES = flow/l2f_bank/clock_prepare.tcl flow/l2f_bank/clock.tcl flow/lib/timing_reports.tcl \
  constraints/l2f_bank_func.sdc
BANK_FINAL_FILES = flow/l2f_bank/final.tcl flow/lib/timing_reports.tcl

# Routing takes the flow's stock steps, so its stages follow the clock tree's settings.
BANK_FLOORPLAN_NEXT = PLACEMENT
BANK_PLACE_NEXT = CLOCK TREE
BANK_CTS_NEXT = FINISH
BANK_GRT_NEXT = FINISH
BANK_ROUTE_NEXT = FINISH
BANK_FINAL_NEXT = END

$(BANK_STAMPS)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(BANK_SYNTH_FILES); echo "$(call flow_settings,$(BANK_CONFIG),$(BANK_SYNTH_SETTINGS))"; \
	  echo '$(BANK_SYNTH_DONT_USE)'; } > $@.new
	@$(call keep_if_changed,$@)

BANK_STAGES = floorplan place cts grt route final
$(BANK_STAGES:%=$(BANK_STAMPS)/%.sum): $(BANK_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ $(if $(BANK_$(call upper,$*)_FILES),sha256sum $(BANK_$(call upper,$*)_FILES);) \
	  sed -e '/^# $(BANK_$(call upper,$*)_NEXT)$$/,$$d' -e '/^#/d' $(BANK_CONFIG) | sha256sum; } > $@.new
	@$(call keep_if_changed,$@)

# STAGES
$(BANK_RESULTS)/1_synth.odb: $(BANK_STAMPS)/synth.sum
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(BANK_LOGS)/1_synth.log || \
	  { echo "error: the SDC names objects that do not exist"; rm -f $@; false; }
	python3 tools/cells_by_unit.py $(BANK_RESULTS)/1_2_yosys.v l2f_bank --macro fakeram_256x64 \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef \
	  > $(BANK_REPORTS)/cells_by_unit.rpt
	cat $(BANK_REPORTS)/cells_by_unit.rpt

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_STAMPS)/floorplan.sum
	$(BANK_ORFS) do-floorplan

$(BANK_RESULTS)/3_3_place_gp.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK_STAMPS)/place.sum
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_STAMPS)/cts.sum
	$(BANK_ORFS) do-4_1_cts do-4_cts
	cat $(BANK_REPORTS)/4_clock_insertion.rpt

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(BANK_STAMPS)/grt.sum
	$(BANK_ORFS) do-5_1_grt

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb $(BANK_STAMPS)/route.sum
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb $(BANK_STAMPS)/final.sum
	$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb

# VIEWS FOR THE TOP
# A LEF and one Liberty file for each corner, each written in an OpenROAD session of its own, from the routed
# bank once it exists
BANK_VIEW_SOURCE ?= $(firstword $(wildcard $(BANK_ECO_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.odb) \
  $(BANK_RESULTS)/3_place.odb)
BANK_VIEW_CORNER_LIBS = SS=WC_LIB_FILES TT=TC_LIB_FILES FF=BC_LIB_FILES
# The pin slew budget of the bank's SDCs, written into every input pin of its models
BANK_PIN_SLEW = 140

# BANK_VIEW_AS_BUILT=1 writes them from the source as it stands, where a new RTL would rebuild it first.
BANK_VIEW_PREREQUISITE = $(if $(BANK_VIEW_AS_BUILT),FORCE,$(BANK_VIEW_SOURCE))
$(BANK_VIEWS)/l2f_bank_%.lib: $(BANK_VIEW_PREREQUISITE) constraints/l2f_bank_func.sdc flow/lib/write_views.tcl \
  flow/lib/model_pin_slew.tcl flow/lib/cut_resistance.tcl flow/lib/file_note.tcl
	@mkdir -p $(@D)
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_ODB=$(abspath $(BANK_VIEW_SOURCE)) VIEW_SDC=$(CURDIR)/constraints/l2f_bank_func.sdc \
	  VIEW_LIBS_VAR=$(patsubst $*=%,%,$(filter $*=%,$(BANK_VIEW_CORNER_LIBS))) \
	  VIEW_NAME=l2f_bank_$* VIEW_LIB=$(abspath $@) VIEW_PIN_SLEW=$(BANK_PIN_SLEW) $(if $(filter SS,$*),VIEW_LEF=$(abspath $(BANK_VIEWS))/l2f_bank.lef)

$(BANK_VIEWS)/l2f_bank.lef: $(BANK_VIEWS)/l2f_bank_SS.lib

# IN-CONTEXT MODELS FOR THE TOP
# The views above are the bank's own, for the hand-off: they take an ideal edge at clk. Inside the top the
# tree gives the bank's first clock buffer 28 to 38 ps of slew at SS (mean 32.6) and 20 to 28 ps at FF
# (mean 23.0), read by flat timing of the release 1.0 build, and that buffer is then about 10 ps slower at
# SS. Flat timing of that build read -7.1 ps on a path out of u_bank4 where the flow, on the ideal-edge
# models, read +3.4 ps, and the top's own model, written on them, was off flat timing by up to 14.9 ps.
# The top's flow and its sign-off therefore take models written at the mean slews (TT 27.0 ps, read the same
# way on the signed-off pair of route 5), one corner a session, with the same LEF.
BANK_CONTEXT_VIEWS = build/l2f_bank/views_context
BANK_CONTEXT_CLOCK_SLEW = SS=32 TT=27 FF=23
$(BANK_CONTEXT_VIEWS)/l2f_bank_%.lib: $(BANK_VIEW_PREREQUISITE) constraints/l2f_bank_func.sdc flow/lib/write_views.tcl \
  flow/lib/model_pin_slew.tcl flow/lib/cut_resistance.tcl flow/lib/file_note.tcl
	@mkdir -p $(@D)
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_context_$* \
	  VIEW_ODB=$(abspath $(BANK_VIEW_SOURCE)) VIEW_SDC=$(CURDIR)/constraints/l2f_bank_func.sdc \
	  VIEW_LIBS_VAR=$(patsubst $*=%,%,$(filter $*=%,$(BANK_VIEW_CORNER_LIBS))) \
	  VIEW_CLOCK_TRANSITION=$(patsubst $*=%,%,$(filter $*=%,$(BANK_CONTEXT_CLOCK_SLEW))) \
	  VIEW_SPEF=$(abspath $(@D))/l2f_bank_$*.spef \
	  VIEW_NAME=l2f_bank_$* VIEW_LIB=$(abspath $@) VIEW_PIN_SLEW=$(BANK_PIN_SLEW)

$(BANK_CONTEXT_VIEWS)/l2f_bank.lef: $(BANK_VIEWS)/l2f_bank.lef
	@mkdir -p $(@D)
	cp $< $@

# PICTURES AND EARLY SIGN-OFF
# The placed bank, and with BANK_PICTURE_STAGE=6_final the routed one with its M3 and M4 wires
BANK_PICTURE_STAGE ?= 3_place
BANK_PICTURE ?= runs/l2f_bank_$(if $(filter 6_final,$(BANK_PICTURE_STAGE)),final,place).png
bank-picture: $(BANK_RESULTS)/$(BANK_PICTURE_STAGE).odb
	echo 'read_db $<; write_def $(BANK_RESULTS)/$(BANK_PICTURE_STAGE)_picture.def' | \
	  openroad -no_init -no_splash -exit -threads 1
	$(PYTHON_EXE) tools/layout_picture.py $(BANK_RESULTS)/$(BANK_PICTURE_STAGE)_picture.def $(BANK_PICTURE) \
	  $(if $(filter 6_final,$(BANK_PICTURE_STAGE)),--width 600 --wires M3 M4) --lef \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram_256x64.lef

BANK_EARLY_ODB ?= $(BANK_RESULTS)/3_place.odb
bank-early: $(BANK_EARLY_ODB)
	signoff run signoff/l2f_bank.toml --early $(BANK_EARLY_ODB)

# ECO
# One round on the routed bank as it stands, with the parasitics that sign-off extracted from it: repair,
# route again where cells changed, fill, and the finish steps. It writes the eco variant beside the base one,
# and the sign-off configuration then names the eco variant's database and GDS.
# The round takes one extraction of its own, so that it need not wait for a sign-off run; BANK_ECO_EXTRACT=
# (empty) takes sign-off's parasitics instead. The bank is signed off on the round's database.
BANK_ECO_EXTRACT ?= 1
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/l2f_bank/eco
BANK_ECO_SIGNOFF ?= build/signoff/l2f_bank
BANK_ECO_SPEF = $(BANK_RESULTS)/6_final_eco_input.spef
BANK_ECO_PARASITICS = $(if $(BANK_ECO_EXTRACT),WC $(abspath $(BANK_ECO_SPEF)) BC $(abspath $(BANK_ECO_SPEF)),\
	WC $(abspath $(BANK_ECO_SIGNOFF))/parasitics/SS.spef BC $(abspath $(BANK_ECO_SIGNOFF))/parasitics/FF.spef)
bank-eco:
	$(if $(BANK_ECO_EXTRACT),$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=$(abspath $(BANK_RESULTS)/6_final.odb) EXTRACT_SPEF=$(abspath $(BANK_ECO_SPEF)))
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/l2f_bank/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_ODB=$(abspath $(BANK_RESULTS)/6_final.odb) ECO_PARASITICS='$(BANK_ECO_PARASITICS)' \
	  ECO_ROUTE_MARKERS=$(abspath $(BANK_REPORTS)/5_route_drc.rpt)
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(BANK_ECO_RESULTS)/6_final.odb: $(BANK_RESULTS)/6_final.gds flow/l2f_bank/eco.tcl flow/lib/extracted_slew.tcl \
  flow/lib/hold_buffer_trade.tcl flow/lib/split_loads.tcl
	$(MAKE) --no-print-directory bank-eco

$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_ECO_RESULTS)/6_final.odb

# SIGN-OFF
# Every check in both modes. It takes a while, so it writes to a folder of its own.
BANK_SIGNOFF_OUT ?= build/signoff/l2f_bank
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS adds flags to both levels' runs (make release gives --release --record).
SIGNOFF_FLAGS ?=
bank-signoff: $(BANK_ECO_RESULTS)/6_final.gds
	signoff run signoff/l2f_bank.toml --out $(BANK_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory targets-copy-run-bank

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-cts bank-grt bank-route bank-final bank-eco
.PHONY: bank-signoff bank-abstract bank-picture bank-early check-floorplan
bank-abstract: $(BANK_VIEWS)/l2f_bank.lef $(BANK_VIEWS)/l2f_bank_TT.lib $(BANK_VIEWS)/l2f_bank_FF.lib
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gpl: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.gds

# FLOORPLAN AND SCAN CHECK
# The plan's 53% is held within 2 points: a step of the outline grid moves it by 0.5 to 1 point, and repair
# and scan move the cell area by a few percent between runs. The plan's pin channels are about 12 um.
CHECK_ODB ?= $(BANK_RESULTS)/3_place.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_UTILISATION=53 CHECK_UTILISATION_TOLERANCE=2 \
	CHECK_CHANNEL_WIDTH=12 CHECK_CHANNEL_TOLERANCE=0.5 CHECK_TOP_LAYER=M5 \
	CHECK_MAX_ROUTING_LAYER=$(call flow_setting,$(BANK_CONFIG),MAX_ROUTING_LAYER) \
	openroad -no_init -no_splash -exit -threads 1 tools/check_floorplan.tcl
