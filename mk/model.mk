# PROTOCOL MODELS
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CASE_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := l2f_messages l2f_pipeline

# Each case puts one rule back and must fail on the named property.
# model:constant:value:property, with + for a space
MODEL_CASES := \
  l2f_messages:PLAN_A_TOP_CANCELS_ONLY:true:one+owner+of+dirty+data \
  l2f_messages:PLAN_B_DEAD_ENTRY_VISIBLE:true:one+owner+of+dirty+data \
  l2f_messages:PLAN_C_MISS_BEFORE_CREDIT:true:memory+current+without+owner \
  l2f_messages:PLAN_E_EARLY_FILL_RESPONSE:true:victim+data+kept \
  l2f_messages:FILL_WAITS_FOR_SNOOP_RESPONSE:false:READ_UNIQUE+read+stale+data \
  l2f_messages:FILL_WAITS_FOR_EARLIER_SNOOPS:false:READ_SHARED+read+stale+data \
  l2f_messages:L2_WRITES_DATA_BEFORE_NEXT_FILL:false:memory+current+without+owner \
  l2f_messages:SNOOP_WAITS_FOR_UPDATED:false:snoop+reads+current+data \
  l2f_messages:UPDATE_WAITS_FOR_FILL:false:everything+drains \
  l2f_pipeline:PLAN_D_SENT_BY_INDEX:true:queued+victim+answered+as+not+queued \
  l2f_pipeline:PLAN_F_OLD_DONE_FLAGS:true:flush+complete+only+when+clean \
  l2f_pipeline:WALK_START_REGISTERED:true:flush+complete+only+when+clean \
  l2f_pipeline:CANCEL_CHECKS_ENTRY:false:victim+entries+accounted

.PHONY: model model-check-tools

model-check-tools:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "make model: no C compiler (cc)"; exit 1; }

# Build, compile and run one model file. $(1) source, $(2) name, $(3) threads.
define model_run
	rumur --threads $(3) --deadlock-detection off --output $(MODEL_BUILD)/$(2).c $(1)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	status=0; start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(MODEL_BUILD)/$(2).status
endef

model: model-check-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
	$(call model_run,$(MODEL_SOURCE)/l2f_messages.m,l2f_messages,$(MODEL_THREADS))
	$(call model_run,$(MODEL_SOURCE)/l2f_pipeline.m,l2f_pipeline,$(MODEL_THREADS))
	@for m in $(MODELS); do \
	  read status seconds < $(MODEL_BUILD)/$$m.status; \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$m.log); \
	  if [ "$$status" = 124 ]; then \
	    echo "FAIL $$m: ran past $(MODEL_TIME_LIMIT) s"; touch $(MODEL_BUILD)/failed; \
	  elif [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$m.log; then \
	    echo "FAIL $$m: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$m.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    touch $(MODEL_BUILD)/failed; \
	  else \
	    echo "PASS $$m: $$states in $$seconds s"; \
	  fi; \
	done
	@for c in $(MODEL_CASES); do \
	  IFS=: read m name value property <<< "$$c"; \
	  property=$${property//+/ }; \
	  sed "s/^\(  $$name : \)[a-z0-9]*;/\1$$value;/" $(MODEL_SOURCE)/$$m.m > $(MODEL_BUILD)/$${m}__$$name.m; \
	  grep -q "^  $$name : $$value;" $(MODEL_BUILD)/$${m}__$$name.m || { echo "FAIL $$m: no constant $$name"; touch $(MODEL_BUILD)/failed; continue; }; \
	  rumur --threads $(MODEL_CASE_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$${m}__$$name.c $(MODEL_BUILD)/$${m}__$$name.m || { touch $(MODEL_BUILD)/failed; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$${m}__$$name $(MODEL_BUILD)/$${m}__$$name.c -lpthread || { touch $(MODEL_BUILD)/failed; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$${m}__$$name > $(MODEL_BUILD)/$${m}__$$name.log 2>&1; \
	  found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$${m}__$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  [ -n "$$found" ] || found=$$(grep -o 'liveness property ".*" violated' $(MODEL_BUILD)/$${m}__$$name.log | head -1); \
	  if echo "$$found" | grep -qF "$$property"; then \
	    echo "PASS $$m $$name=$$value: fails as expected ($$found)"; \
	  else \
	    echo "FAIL $$m $$name=$$value: expected \"$$property\" to fail, got \"$$found\""; \
	    touch $(MODEL_BUILD)/failed; \
	  fi; \
	done
	@if [ -e $(MODEL_BUILD)/failed ]; then echo "make model: FAILED"; exit 1; fi
	@echo "make model: all models pass"
