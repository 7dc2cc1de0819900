# TIMING MODELS AGAINST FLAT TIMING
# Each level's Liberty models at SS and FF, against flat timing of the level with its parasitics: the worst
# arcs of every interface, and every arc present on both sides. The top's early copies are held to the
# earliest clock-to-output times. The netlists and parasitics are those of the sign-off runs that the
# targets read (TARGETS_TOP_RUN, TARGETS_BANK_RUN).
MODEL_CHECK_WORK = build/model_check
MODEL_BANK_SS ?= build/handoff/l2f_bank/l2f_bank_SS.lib
MODEL_BANK_FF ?= build/handoff/l2f_bank/l2f_bank_FF.lib
MODEL_TOP_SS ?= build/handoff/l2f_top/l2f_top_SS.lib
MODEL_TOP_FF ?= build/handoff/l2f_top/l2f_top_FF.lib
MODEL_TOP_SS_EARLY ?= build/handoff/l2f_top/l2f_top_SS_early.lib
MODEL_TOP_FF_EARLY ?= build/handoff/l2f_top/l2f_top_FF_early.lib

.PHONY: check-model check-model-bank check-model-top check-model-fault

check-model:
	@$(MAKE) --no-print-directory -k check-model-bank check-model-top

# $(1) level, $(2) list of SESSION:SIDE:MODEL, where SESSION is CORNER or CORNER_early. The sessions run side
# by side, and each log keeps every arc compared.
define model_sessions
	@mkdir -p $(MODEL_CHECK_WORK) && rm -f $(MODEL_CHECK_WORK)/$(1)_*.status
	@for entry in $(2); do \
	  session=$${entry%%:*}; rest=$${entry#*:}; \
	  ( MODEL_LEVEL=$(1) MODEL_CORNER=$${session%_early} MODEL_SIDE=$${rest%%:*} MODEL_LIB=$${rest#*:} \
	    MODEL_REPORTS=$(MODEL_CHECK_WORK) TARGETS_TOP_RUN=$(TARGETS_TOP_RUN) TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) \
	    $(TARGETS_STA) tools/targets/timing_model_check.tcl > $(MODEL_CHECK_WORK)/$(1)_$$session.log 2>&1; \
	    echo $$? > $(MODEL_CHECK_WORK)/$(1)_$$session.status ) & \
	done; wait
	@status=0; for entry in $(2); do \
	  session=$${entry%%:*}; \
	  grep -E '^(PASS|FAIL|MODEL CHECK)' $(MODEL_CHECK_WORK)/$(1)_$$session.log; \
	  [ "$$(cat $(MODEL_CHECK_WORK)/$(1)_$$session.status)" = 0 ] || status=1; \
	done; \
	echo "arcs compared: $(MODEL_CHECK_WORK)/$(1)_*.log"; exit $$status
endef

check-model-bank:
	$(call model_sessions,l2f_bank,SS:late:$(MODEL_BANK_SS) FF:late:$(MODEL_BANK_FF))

check-model-top:
	$(call model_sessions,l2f_top,SS:late:$(MODEL_TOP_SS) FF:late:$(MODEL_TOP_FF) \
	  SS_early:early:$(MODEL_TOP_SS_EARLY) FF_early:early:$(MODEL_TOP_FF_EARLY))

# FAULT
# The bank's SS model with its slowest clock-to-output table 20 ps late
check-model-fault:
	tests/faults/model_shifted_arc.sh $(MODEL_BANK_SS) $(MODEL_CHECK_WORK)/faults/l2f_bank_SS.lib
	$(call targets_expect_failure,model_shifted_arc,MODEL_LEVEL=l2f_bank MODEL_CORNER=SS \
	  MODEL_LIB=$(MODEL_CHECK_WORK)/faults/l2f_bank_SS.lib MODEL_REPORTS=$(MODEL_CHECK_WORK)/faults \
	  TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) $(TARGETS_STA) tools/targets/timing_model_check.tcl,^FAIL .*clock to output, SS: 1 of)
