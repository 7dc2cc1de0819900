# TIMING MODELS AGAINST FLAT TIMING
# Each level's Liberty models at SS and FF, against flat timing of the level with its parasitics: the worst
# arcs of every interface, and every arc present on both sides. The netlists and parasitics are those of
# the sign-off runs that the targets read (TARGETS_TOP_RUN, TARGETS_BANK_RUN).
MODEL_CHECK_WORK = build/model_check
MODEL_BANK_SS ?= build/handoff/l2f_bank/l2f_bank_SS.lib
MODEL_BANK_FF ?= build/handoff/l2f_bank/l2f_bank_FF.lib
MODEL_TOP_SS ?= build/handoff/l2f_top/l2f_top_SS.lib
MODEL_TOP_FF ?= build/handoff/l2f_top/l2f_top_FF.lib

.PHONY: check-model check-model-bank check-model-top check-model-fault

check-model:
	@$(MAKE) --no-print-directory -k check-model-bank check-model-top

# $(1) level, $(2) model at SS, $(3) model at FF. Both corners run side by side, and each log keeps every
# arc compared.
define model_sessions
	@mkdir -p $(MODEL_CHECK_WORK) && rm -f $(MODEL_CHECK_WORK)/$(1)_*.status
	@for session in SS:$(2) FF:$(3); do \
	  corner=$${session%%:*}; \
	  ( MODEL_LEVEL=$(1) MODEL_CORNER=$$corner MODEL_LIB=$${session#*:} MODEL_REPORTS=$(MODEL_CHECK_WORK) \
	    TARGETS_TOP_RUN=$(TARGETS_TOP_RUN) TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) \
	    $(TARGETS_STA) tools/targets/timing_model_check.tcl > $(MODEL_CHECK_WORK)/$(1)_$$corner.log 2>&1; \
	    echo $$? > $(MODEL_CHECK_WORK)/$(1)_$$corner.status ) & \
	done; wait
	@status=0; for corner in SS FF; do \
	  grep -E '^(PASS|FAIL|MODEL CHECK)' $(MODEL_CHECK_WORK)/$(1)_$$corner.log; \
	  [ "$$(cat $(MODEL_CHECK_WORK)/$(1)_$$corner.status)" = 0 ] || status=1; \
	done; \
	echo "arcs compared: $(MODEL_CHECK_WORK)/$(1)_SS.log and $(1)_FF.log"; exit $$status
endef

check-model-bank:
	$(call model_sessions,l2f_bank,$(MODEL_BANK_SS),$(MODEL_BANK_FF))

check-model-top:
	$(call model_sessions,l2f_top,$(MODEL_TOP_SS),$(MODEL_TOP_FF))

# FAULT
# The bank's SS model with its slowest clock-to-output table 20 ps late
check-model-fault:
	tests/faults/model_shifted_arc.sh $(MODEL_BANK_SS) $(MODEL_CHECK_WORK)/faults/l2f_bank_SS.lib
	$(call targets_expect_failure,model_shifted_arc,MODEL_LEVEL=l2f_bank MODEL_CORNER=SS \
	  MODEL_LIB=$(MODEL_CHECK_WORK)/faults/l2f_bank_SS.lib MODEL_REPORTS=$(MODEL_CHECK_WORK)/faults \
	  TARGETS_BANK_RUN=$(TARGETS_BANK_RUN) $(TARGETS_STA) tools/targets/timing_model_check.tcl,^FAIL .*clock to output, SS: 1 of)
