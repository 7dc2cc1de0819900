# HAND-OFF
# The views of both levels for the chip, written from each level's final database into build/handoff. The
# databases are read where they stand and never named as prerequisites, so that no target here starts a
# flow stage. Each step has a stamp with the sums of its sources and scripts, so it reruns when their
# content changes and not when they are only touched.
HANDOFF_WORK = build/handoff
HANDOFF_TOP = $(HANDOFF_WORK)/l2f_top
HANDOFF_BANK = $(HANDOFF_WORK)/l2f_bank
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_SESSIONS = $(HANDOFF_WORK)/sessions
HANDOFF_COMMITTED = views
# One thread a session. With make -j3 the three corners of a level run side by side.
HANDOFF_CORES ?= 1

# SOURCES
# The top's signed-off variant with the bank views that it was signed off against, and the bank's ECO
# round. A trial may name other databases, and handoff-commit then refuses.
TOP_HANDOFF_ODB ?= build/l2f_top/results/asap7/l2f_top/$(TOP_VARIANT)/6_final.odb
TOP_HANDOFF_GDS ?= $(TOP_HANDOFF_ODB:.odb=.gds)
TOP_HANDOFF_BANK_VIEWS ?= $(TOP_VIEWS)
BANK_HANDOFF_ODB ?= build/l2f_bank/results/asap7/l2f_bank/eco/6_final.odb
BANK_HANDOFF_GDS ?= $(BANK_HANDOFF_ODB:.odb=.gds)
HANDOFF_SOURCES = $(TOP_HANDOFF_ODB) $(TOP_HANDOFF_GDS) $(TOP_HANDOFF_BANK_VIEWS)/l2f_bank.lef \
  $(HANDOFF_CORNERS:%=$(TOP_HANDOFF_BANK_VIEWS)/l2f_bank_%.lib) $(BANK_HANDOFF_ODB) $(BANK_HANDOFF_GDS)

# FILES
HANDOFF_CORNERS = SS TT FF
HANDOFF_SPEF_CORNERS = SS FF
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/,l2f_top.gds l2f_top.lef $(HANDOFF_CORNERS:%=l2f_top_%.lib) \
  $(HANDOFF_CORNERS:%=l2f_top_%_early.lib) \
  $(HANDOFF_SPEF_CORNERS:%=l2f_top_%.spef) l2f_top.v l2f_top_pg.v l2f_top.def l2f_top_func.sdc l2f_top_shift.sdc)
HANDOFF_BANK_FILES = $(addprefix $(HANDOFF_BANK)/,l2f_bank.gds l2f_bank.lef $(HANDOFF_CORNERS:%=l2f_bank_%.lib) \
  $(HANDOFF_SPEF_CORNERS:%=l2f_bank_%.spef) l2f_bank.v l2f_bank_pg.v)
HANDOFF_COMMIT_FILES = $(HANDOFF_TOP)/l2f_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2f_top_%.lib) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2f_top_%_early.lib) \
  $(HANDOFF_BANK)/l2f_bank.lef $(HANDOFF_CORNERS:%=$(HANDOFF_BANK)/l2f_bank_%.lib)

HANDOFF_VIEW_SCRIPTS = flow/lib/write_views.tcl flow/lib/model_pin_slew.tcl flow/lib/cut_resistance.tcl flow/lib/file_note.tcl
HANDOFF_TOP_VIEW_INPUTS = constraints/l2f_top_func.sdc $(HANDOFF_VIEW_SCRIPTS)
HANDOFF_BANK_VIEW_INPUTS = constraints/l2f_bank_func.sdc $(HANDOFF_VIEW_SCRIPTS)
HANDOFF_NETLIST_SCRIPTS = flow/lib/write_netlists.tcl flow/lib/file_note.tcl
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_CORES)

# $(1) corner, $(2) list of CORNER=VARIABLE
handoff_corner_libs = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
# $(1) level, $(2) corner: SS and FF go into the hand-off, TT stays with its session
handoff_spef = $(if $(filter $(HANDOFF_SPEF_CORNERS),$(2)),$(HANDOFF_WORK)/$(1),$(HANDOFF_SESSIONS))/$(1)_$(2).spef

# The SPEF header carries the time it was written, which leaves the date empty so that the file's sum
# repeats between builds. $(1) SPEF
define handoff_spef_date
	sed -i '0,/^\*DATE "/s/^\*DATE ".*"$$/*DATE ""/' $(1)
	grep -q '^\*DATE ""$$' $(1) || { echo "FAIL hand-off: no date line in $(1)"; exit 1; }
endef

# $(1) files, $(2) settings
define handoff_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
	@$(call keep_if_changed,$@)
endef

.PHONY: handoff handoff-top handoff-bank handoff-commit handoff-faults handoff-fault-manifest handoff-fault-gds
handoff: $(HANDOFF_WORK)/MANIFEST
handoff-top: $(HANDOFF_TOP_FILES)
handoff-bank: $(HANDOFF_BANK_FILES)

# TOP
# Each corner's OpenROAD session writes the top's parasitics from the layout, and at SS its abstract, with
# the libraries of that corner and the bank's model of that corner. The corner's timing model is then
# written by OpenSTA from flat timing of both levels: the top's netlist and the bank's, with the
# parasitics that each level's session wrote (flow/lib/write_flat_model.tcl). The top's inputs carry the
# SDC's one slew limit. The same session writes the model's early copy, whose clock-to-output tables hold
# the earliest arrival, for hold at the level above.
HANDOFF_TOP_CORNER_LIBS = SS=WC_NLDM_LIB_FILES TT=TC_NLDM_LIB_FILES FF=BC_NLDM_LIB_FILES
HANDOFF_TOP_PIN_SLEW = 150
HANDOFF_TOP_SETTINGS = $(call handoff_corner_libs,$*,$(HANDOFF_TOP_CORNER_LIBS))
HANDOFF_MODEL_SCRIPTS = flow/lib/write_flat_model.tcl flow/lib/model_pin_slew.tcl flow/lib/file_note.tcl \
  tools/targets/libraries.tcl constraints/l2f_top_func.sdc

$(HANDOFF_STAMPS)/l2f_top.sum: FORCE
	$(call handoff_stamp,$(TOP_HANDOFF_ODB))

$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/l2f_top_%.sum): $(HANDOFF_STAMPS)/l2f_top_%.sum: $(HANDOFF_STAMPS)/l2f_top.sum FORCE
	$(call handoff_stamp,$< $(HANDOFF_TOP_VIEW_INPUTS) $(TOP_HANDOFF_BANK_VIEWS)/l2f_bank_$*.lib,$(HANDOFF_TOP_SETTINGS))

$(HANDOFF_CORNERS:%=$(HANDOFF_SESSIONS)/l2f_top_%.done): $(HANDOFF_SESSIONS)/l2f_top_%.done: $(HANDOFF_STAMPS)/l2f_top_%.sum
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_SESSIONS)
	$(TOP_ORFS) NUM_CORES=$(HANDOFF_CORES) LOG_DIR=$(abspath $(HANDOFF_LOGS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=l2f_top_$* \
	  VIEW_ODB=$(abspath $(TOP_HANDOFF_ODB)) VIEW_SOURCE_NAME=$(TOP_HANDOFF_ODB) \
	  VIEW_SDC=$(CURDIR)/constraints/l2f_top_func.sdc \
	  VIEW_LIBS_VAR=$(call handoff_corner_libs,$*,$(HANDOFF_TOP_CORNER_LIBS)) \
	  VIEW_BLOCK_LIBS=$(abspath $(TOP_HANDOFF_BANK_VIEWS)/l2f_bank_$*.lib) \
	  VIEW_NAME=l2f_top_$* VIEW_REQUIRE_ROUTED=1 \
	  VIEW_SPEF=$(abspath $(call handoff_spef,l2f_top,$*)) \
	  $(if $(filter SS,$*),VIEW_LEF=$(abspath $(HANDOFF_TOP))/l2f_top.lef)
	$(call handoff_spef_date,$(call handoff_spef,l2f_top,$*))
	touch $@

$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2f_top_%.lib): $(HANDOFF_TOP)/l2f_top_%.lib: $(HANDOFF_SESSIONS)/l2f_top_%.done \
  $(HANDOFF_BANK)/l2f_bank_%.lib $(HANDOFF_TOP)/l2f_top.v $(HANDOFF_BANK)/l2f_bank.v $(HANDOFF_MODEL_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	MODEL_CORNER=$* MODEL_TOP_NETLIST=$(HANDOFF_TOP)/l2f_top.v MODEL_BANK_NETLIST=$(HANDOFF_BANK)/l2f_bank.v \
	  MODEL_TOP_SPEF=$(call handoff_spef,l2f_top,$*) MODEL_BANK_SPEF=$(call handoff_spef,l2f_bank,$*) \
	  MODEL_SDC=constraints/l2f_top_func.sdc MODEL_NAME=l2f_top_$* MODEL_LIB=$@ \
	  MODEL_EARLY_LIB=$(HANDOFF_TOP)/l2f_top_$*_early.lib \
	  MODEL_PIN_SLEW=$(HANDOFF_TOP_PIN_SLEW) \
	  MODEL_SOURCE_NAME="$(HANDOFF_TOP)/l2f_top.v and $(HANDOFF_BANK)/l2f_bank.v with their $* parasitics" \
	  $(TARGETS_STA) -threads $(HANDOFF_CORES) flow/lib/write_flat_model.tcl > $(HANDOFF_LOGS)/l2f_top_$*_model.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/l2f_top_$*_model.log; rm -f $@; exit 1; }

$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2f_top_%_early.lib): $(HANDOFF_TOP)/l2f_top_%_early.lib: $(HANDOFF_TOP)/l2f_top_%.lib
	@test $@ -nt $< || { echo "error: $@ was not written with $<"; rm -f $<; exit 1; }

$(HANDOFF_TOP)/l2f_top.lef: $(HANDOFF_SESSIONS)/l2f_top_SS.done
$(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_TOP)/l2f_top_%.spef): $(HANDOFF_TOP)/l2f_top_%.spef: $(HANDOFF_SESSIONS)/l2f_top_%.done

$(HANDOFF_STAMPS)/l2f_top_netlists.sum: $(HANDOFF_STAMPS)/l2f_top.sum FORCE
	$(call handoff_stamp,$< $(HANDOFF_NETLIST_SCRIPTS))

$(HANDOFF_TOP)/l2f_top.v $(HANDOFF_TOP)/l2f_top_pg.v $(HANDOFF_TOP)/l2f_top.def &: $(HANDOFF_STAMPS)/l2f_top_netlists.sum
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	NETLIST_ODB=$(TOP_HANDOFF_ODB) NETLIST_SOURCE_NAME=$(TOP_HANDOFF_ODB) NETLIST_VERILOG=$(HANDOFF_TOP)/l2f_top.v \
	  NETLIST_POWER_VERILOG=$(HANDOFF_TOP)/l2f_top_pg.v NETLIST_DEF=$(HANDOFF_TOP)/l2f_top.def \
	  $(HANDOFF_OPENROAD) flow/lib/write_netlists.tcl > $(HANDOFF_LOGS)/l2f_top_netlists.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/l2f_top_netlists.log; exit 1; }

# The top's final GDS already holds the bank's, merged by the flow, and is copied as it is.
$(HANDOFF_STAMPS)/l2f_top_gds.sum: FORCE
	$(call handoff_stamp,$(TOP_HANDOFF_GDS) tools/handoff_gds.py)

$(HANDOFF_TOP)/l2f_top.gds: $(HANDOFF_STAMPS)/l2f_top_gds.sum
	@mkdir -p $(@D)
	$(PYTHON_EXE) tools/handoff_gds.py $(TOP_HANDOFF_GDS) $@ --top l2f_top --block l2f_bank=8

HANDOFF_SDC_NOTE = Copy for integration of constraints/$(notdir $@), written by make handoff (mk/handoff.mk). \
  The lines below are that file unchanged.
$(HANDOFF_TOP)/l2f_top_%.sdc: FORCE
	@mkdir -p $(@D)
	@{ echo '# $(HANDOFF_SDC_NOTE)'; cat constraints/l2f_top_$*.sdc; } > $@.new
	@$(call keep_if_changed,$@)

# BANK
HANDOFF_BANK_SETTINGS = $(call handoff_corner_libs,$*,$(BANK_VIEW_CORNER_LIBS)) $(BANK_PIN_SLEW)

$(HANDOFF_STAMPS)/l2f_bank.sum: FORCE
	$(call handoff_stamp,$(BANK_HANDOFF_ODB))

$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/l2f_bank_%.sum): $(HANDOFF_STAMPS)/l2f_bank_%.sum: $(HANDOFF_STAMPS)/l2f_bank.sum FORCE
	$(call handoff_stamp,$< $(HANDOFF_BANK_VIEW_INPUTS),$(HANDOFF_BANK_SETTINGS))

$(HANDOFF_CORNERS:%=$(HANDOFF_BANK)/l2f_bank_%.lib): $(HANDOFF_BANK)/l2f_bank_%.lib: $(HANDOFF_STAMPS)/l2f_bank_%.sum
	@mkdir -p $(@D) $(HANDOFF_SESSIONS)
	$(BANK_ORFS) NUM_CORES=$(HANDOFF_CORES) LOG_DIR=$(abspath $(HANDOFF_LOGS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=l2f_bank_$* \
	  VIEW_ODB=$(abspath $(BANK_HANDOFF_ODB)) VIEW_SOURCE_NAME=$(BANK_HANDOFF_ODB) \
	  VIEW_SDC=$(CURDIR)/constraints/l2f_bank_func.sdc \
	  VIEW_LIBS_VAR=$(call handoff_corner_libs,$*,$(BANK_VIEW_CORNER_LIBS)) \
	  VIEW_NAME=l2f_bank_$* VIEW_LIB=$(abspath $@) VIEW_REQUIRE_ROUTED=1 VIEW_PIN_SLEW=$(BANK_PIN_SLEW) \
	  VIEW_SPEF=$(abspath $(call handoff_spef,l2f_bank,$*)) \
	  $(if $(filter SS,$*),VIEW_LEF=$(abspath $(HANDOFF_BANK))/l2f_bank.lef)
	$(call handoff_spef_date,$(call handoff_spef,l2f_bank,$*))

$(HANDOFF_BANK)/l2f_bank.lef: $(HANDOFF_BANK)/l2f_bank_SS.lib
$(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_BANK)/l2f_bank_%.spef): $(HANDOFF_BANK)/l2f_bank_%.spef: $(HANDOFF_BANK)/l2f_bank_%.lib

$(HANDOFF_STAMPS)/l2f_bank_netlists.sum: $(HANDOFF_STAMPS)/l2f_bank.sum FORCE
	$(call handoff_stamp,$< $(HANDOFF_NETLIST_SCRIPTS))

$(HANDOFF_BANK)/l2f_bank.v $(HANDOFF_BANK)/l2f_bank_pg.v &: $(HANDOFF_STAMPS)/l2f_bank_netlists.sum
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	NETLIST_ODB=$(BANK_HANDOFF_ODB) NETLIST_SOURCE_NAME=$(BANK_HANDOFF_ODB) NETLIST_VERILOG=$(HANDOFF_BANK)/l2f_bank.v \
	  NETLIST_POWER_VERILOG=$(HANDOFF_BANK)/l2f_bank_pg.v $(HANDOFF_OPENROAD) flow/lib/write_netlists.tcl \
	  > $(HANDOFF_LOGS)/l2f_bank_netlists.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/l2f_bank_netlists.log; exit 1; }

$(HANDOFF_STAMPS)/l2f_bank_gds.sum: FORCE
	$(call handoff_stamp,$(BANK_HANDOFF_GDS) tools/handoff_gds.py)

$(HANDOFF_BANK)/l2f_bank.gds: $(HANDOFF_STAMPS)/l2f_bank_gds.sum
	@mkdir -p $(@D)
	$(PYTHON_EXE) tools/handoff_gds.py $(BANK_HANDOFF_GDS) $@ --top l2f_bank

# MANIFEST
$(HANDOFF_WORK)/MANIFEST: $(HANDOFF_TOP_FILES) $(HANDOFF_BANK_FILES) tools/handoff_manifest.py
	python3 tools/handoff_manifest.py $@ --root $(HANDOFF_WORK) \
	  --files $(patsubst $(HANDOFF_WORK)/%,%,$(HANDOFF_TOP_FILES) $(HANDOFF_BANK_FILES)) --sources $(HANDOFF_SOURCES)

# COMMIT
# The LEF and Liberty files of both levels and the manifest go under views/, and only from the sources that
# sign-off names.
HANDOFF_SOURCE_VARIABLES = TOP_HANDOFF_ODB TOP_HANDOFF_GDS TOP_HANDOFF_BANK_VIEWS TOP_VIEWS BANK_HANDOFF_ODB \
  BANK_HANDOFF_GDS
handoff-commit:
	@trial="$(strip $(foreach name,$(HANDOFF_SOURCE_VARIABLES),$(if $(filter file,$(origin $(name))),,$(name))))"; \
	  [ -z "$$trial" ] || { echo "error: handoff-commit takes the sign-off sources only, and these were set: $$trial"; \
	  exit 1; }
	$(MAKE) --no-print-directory handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_COMMIT_FILES) $(HANDOFF_WORK)/MANIFEST $(HANDOFF_COMMITTED)/

# FAULTS
# The manifest must stop on a missing and on an empty file, and the GDS copy on a bank cell left empty.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_FAULT_MANIFEST = python3 tools/handoff_manifest.py $(HANDOFF_FAULTS)/MANIFEST --root $(HANDOFF_FAULTS)/files --files
handoff-faults: handoff-fault-manifest handoff-fault-gds

# $(1) fault, $(2) command, $(3) expected line
define handoff_expect_failure
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "FAIL $(1): the check passed on the fault"; exit 1; fi
	@grep -q -E '$(3)' $(HANDOFF_FAULTS)/$(1).log || { cat $(HANDOFF_FAULTS)/$(1).log; \
	  echo "FAIL $(1): the check failed without reporting the fault"; exit 1; }
	@echo "PASS $(1): $$(grep -m1 -E '$(3)' $(HANDOFF_FAULTS)/$(1).log)"
endef

handoff-fault-manifest:
	@mkdir -p $(HANDOFF_FAULTS)/files && echo view > $(HANDOFF_FAULTS)/files/full.lib
	@rm -f $(HANDOFF_FAULTS)/files/missing.lib && : > $(HANDOFF_FAULTS)/files/empty.lib
	$(call handoff_expect_failure,manifest_missing,$(HANDOFF_FAULT_MANIFEST) full.lib missing.lib \
	  --sources tools/handoff_manifest.py,^FAIL manifest: .*missing.lib is missing)
	$(call handoff_expect_failure,manifest_empty,$(HANDOFF_FAULT_MANIFEST) full.lib empty.lib \
	  --sources tools/handoff_manifest.py,^FAIL manifest: .*empty.lib is empty)

handoff-fault-gds:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON_EXE) tests/faults/handoff_empty_bank.py $(HANDOFF_FAULTS)/empty_bank.gds
	$(call handoff_expect_failure,handoff_empty_bank,$(PYTHON_EXE) tools/handoff_gds.py \
	  $(HANDOFF_FAULTS)/empty_bank.gds $(HANDOFF_FAULTS)/empty_bank_copy.gds --top l2f_top --block l2f_bank=8,^FAIL .*l2f_bank is empty)
