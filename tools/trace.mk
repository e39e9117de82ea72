# ------------------------------------------------------------------
# trace.mk    port traces of two committed sources compared
# ------------------------------------------------------------------

# The candidate is the commit of the power change of release 1.2 alone
# (unit clock gates, gated delay line), before the tl_ack change, which
# moves port cycles on purpose and is covered by the lag bench. The
# reference is release 1.1's source. Both run the bench and the runs
# of release 1.2, since the later bench adds the lag cases, which
# release 1.1's transmit side fails on purpose.
TRACE_REFERENCE ?= f7be010
TRACE_CANDIDATE ?= e414c40
TRACE_BENCH     ?= eaaaefc
TRACE_DIR       := $(BUILD)/trace

.PHONY: trace-compare
trace-compare:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)/reference $(TRACE_DIR)/candidate $(TRACE_DIR)/bench
	git archive $(TRACE_REFERENCE) rtl | tar -x -C $(TRACE_DIR)/reference
	git archive $(TRACE_CANDIDATE) rtl | tar -x -C $(TRACE_DIR)/candidate
	git archive $(TRACE_BENCH) tb design.json | tar -x -C $(TRACE_DIR)/bench
	THREADS=$(THREADS) tools/port_trace.sh $(TRACE_DIR)/reference $(TRACE_DIR)/reference_runs $(TRACE_DIR)/bench
	THREADS=$(THREADS) tools/port_trace.sh $(TRACE_DIR)/candidate $(TRACE_DIR)/candidate_runs $(TRACE_DIR)/bench
	scripts/compare_traces.py $(TRACE_DIR)/reference_runs $(TRACE_DIR)/candidate_runs \
	  --report $(BUILD)/checks/trace_compare.txt
