# ------------------------------------------------------------------
# model.mk    Protocol model checks with rumur
# ------------------------------------------------------------------

# This fragment is included ahead of other targets, so it hands the
# default goal back to whatever the including Makefile defines first.
murphi_default_goal := $(.DEFAULT_GOAL)

MURPHI_SOURCE := model/murphi
MURPHI_BUILD  := build/murphi
MURPHI_TRACES := $(MURPHI_BUILD)/traces
RUMUR         := rumur
RUMUR_OPTIONS := --threads 2 --deadlock-detection stuck --pack-state off \
                 --set-capacity 1073741824
MURPHI_CC     := cc -O2 -mcx16 -pthread
MURPHI_LIMIT  := 300

# ==================================================================
# Configurations
# ==================================================================

murphi_set = -e 's/^\(  $(1) *\): [^;]*;/\1: $(2);/'

# One reset of one end's clk_core domain, at the first or the last four
# offsets of its new numbering
MURPHI_CORE_LOW  := $(call murphi_set,CORE_OFFSET_HIGH,3) \
                    $(call murphi_set,BOTH_END_RESETS,false) \
                    $(call murphi_set,DOMAIN_RESETS,false)
MURPHI_CORE_HIGH := $(call murphi_set,CORE_OFFSET_LOW,4) \
                    $(call murphi_set,BOTH_END_RESETS,false) \
                    $(call murphi_set,DOMAIN_RESETS,false)

# One reset of both ends, or of both domains of one end
MURPHI_BOTH      := $(call murphi_set,CORE_RESETS,false)

# Two resets of any kind, no faults
MURPHI_RESETS2   := $(call murphi_set,RESET_LIMIT,2) \
                    $(call murphi_set,FAULTS,false)

# Two flits per direction, no faults and no reset
MURPHI_DEPTH2    := $(call murphi_set,CHANNEL_DEPTH,2) \
                    $(call murphi_set,RESET_LIMIT,0) \
                    $(call murphi_set,FAULTS,false)

# A transaction layer that registers tl_ack once. The coalescing delay
# is one step shorter than in the lag-0 run, so that the run ends within
# the time limit on a loaded machine.
MURPHI_LAG1      := $(call murphi_set,TL_LAG,1) \
                    $(call murphi_set,ACK_DELAY,3)

MURPHI_RUNS := link_messages_core_low link_messages_core_high \
               link_messages_both link_messages_resets2 \
               link_messages_depth2 link_pipeline link_pipeline_lag1

murphi_earlier = -e 's/^\(  $(1) *\): true;/\1: false;/'
MURPHI_EXACT  := -e 's/^\(  EXACT_OFFSET *\): false;/\1: true;/' \
                 -e 's/^\(  STRICT_ACKS *\): true;/\1: false;/'

# ==================================================================
# Recipes
# ==================================================================

# murphi_config NAME SED: write the source of one message model run
define murphi_config
	sed $(2) $(MURPHI_SOURCE)/link_messages.m > $(MURPHI_BUILD)/$(1).m
	! cmp -s $(MURPHI_SOURCE)/link_messages.m $(MURPHI_BUILD)/$(1).m
endef

# murphi_run NAME: generate, compile and run one verifier, which must
# finish within the limit with no error
define murphi_run
	$(RUMUR) $(RUMUR_OPTIONS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c
	status=0; timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): time limit of $(MURPHI_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
	  grep -A3 'error trace for' $(MURPHI_BUILD)/$(1).log; \
	  echo "$(1): failed, see $(MURPHI_BUILD)/$(1).log"; exit 1; fi
	sed -n 's/^\t*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$$/$(1) \1 \2/p' \
	  $(MURPHI_BUILD)/$(1).log | tail -1 >> $(MURPHI_BUILD)/summary.txt
endef

# murphi_trace NAME SOURCE SED MESSAGE: run a variant that must fail
# with MESSAGE, and keep its trace
define murphi_trace
	sed $(3) $(MURPHI_SOURCE)/$(2).m > $(MURPHI_TRACES)/$(1).m
	! cmp -s $(MURPHI_SOURCE)/$(2).m $(MURPHI_TRACES)/$(1).m
	$(RUMUR) $(RUMUR_OPTIONS) --output $(MURPHI_TRACES)/$(1).c $(MURPHI_TRACES)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_TRACES)/$(1) $(MURPHI_TRACES)/$(1).c
	status=0; timeout $(MURPHI_LIMIT) $(MURPHI_TRACES)/$(1) > $(MURPHI_TRACES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(4)' $(MURPHI_TRACES)/$(1).log; then \
	  echo "$(1): expected counterexample '$(4)' not found"; exit 1; fi
endef

# ==================================================================
# Targets
# ==================================================================

.PHONY: model model-traces murphi-tool

murphi-tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

# Two verifiers of two threads each run at a time
model: murphi-tool
	mkdir -p $(MURPHI_BUILD)
	rm -f $(MURPHI_BUILD)/summary.txt
	$(call murphi_config,link_messages_core_low,$(MURPHI_CORE_LOW))
	$(call murphi_config,link_messages_core_high,$(MURPHI_CORE_HIGH))
	$(call murphi_config,link_messages_both,$(MURPHI_BOTH))
	$(call murphi_config,link_messages_resets2,$(MURPHI_RESETS2))
	$(call murphi_config,link_messages_depth2,$(MURPHI_DEPTH2))
	cp $(MURPHI_SOURCE)/link_pipeline.m $(MURPHI_BUILD)/link_pipeline.m
	sed $(MURPHI_LAG1) $(MURPHI_SOURCE)/link_pipeline.m > $(MURPHI_BUILD)/link_pipeline_lag1.m
	! cmp -s $(MURPHI_SOURCE)/link_pipeline.m $(MURPHI_BUILD)/link_pipeline_lag1.m
	$(MAKE) --no-print-directory -j2 $(MURPHI_RUNS:%=murphi-run-%)
	for run in $(MURPHI_RUNS); do grep "^$$run " $(MURPHI_BUILD)/summary.txt; done

.PHONY: $(MURPHI_RUNS:%=murphi-run-%)
$(MURPHI_RUNS:%=murphi-run-%): murphi-run-%:
	$(call murphi_run,$*)

model-traces: murphi-tool
	mkdir -p $(MURPHI_TRACES)
	$(call murphi_trace,stale_answer,link_messages,$(call murphi_earlier,ANSWER_TAG) $(MURPHI_EXACT),retirement in a life with no delivery)
	$(call murphi_trace,stale_ack,link_messages,$(call murphi_earlier,REQUEST_CLEARS_ACKS) $(MURPHI_EXACT),retirement in a life with no delivery)
	$(call murphi_trace,data_before_control,link_messages,$(call murphi_earlier,CONTROL_BEFORE_DATA),replay starts before the flit)
	$(call murphi_trace,no_hold,link_messages,$(call murphi_earlier,POST_REPLAY_HOLD),replay starts before the flit)
	$(call murphi_trace,pipeline_idle_before_control,link_pipeline,$(call murphi_earlier,CONTROL_BEFORE_DATA),replay starts before the control flit)
	$(call murphi_trace,pipeline_hold_without_room,link_pipeline,$(call murphi_earlier,HOLD_WAITS_FOR_ROOM) $(call murphi_earlier,REPLAY_ENDS_AT_PCS),transmit buffer overflow)
	$(call murphi_trace,pipeline_close_with_beat,link_pipeline,$(call murphi_earlier,CLOSE_SEES_VALID) $(call murphi_earlier,DRAIN_CYCLE),tl_tx_ready fell between the two beats)
	$(call murphi_trace,short_domain_reset,link_messages,$(call murphi_earlier,BOTH_RESET_WAITS) $(MURPHI_EXACT) $(MURPHI_RESETS2) $(call murphi_set,CORE_RESETS,false) $(call murphi_set,BOTH_END_RESETS,false),retirement in a life with no delivery)
	$(call murphi_trace,pipeline_uncovered_not_work,link_pipeline,$(call murphi_earlier,UNCOVERED_IS_WORK),rx gate closed with uncovered flits)
	$(call murphi_trace,pipeline_answer_at_repeat,link_pipeline,$(call murphi_earlier,REPEAT_VOIDS_ANSWER),initialization request after tl_tx_open rose)
	$(call murphi_trace,pipeline_lag_before_flit,link_pipeline,$(MURPHI_LAG1) $(call murphi_earlier,REPLAY_WAITS_FOR_FLIT),replay starts before the control flit that waits)

.DEFAULT_GOAL := $(murphi_default_goal)
