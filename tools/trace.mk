# ------------------------------------------------------------------
# trace.mk    port traces of two committed sources compared
# ------------------------------------------------------------------

# Two sources under one sign-off bench: every port in every cycle of
# every run line, the lag run included, at the clk_core period of each
# grade. The candidate . is the working tree's rtl/, which the layout is
# built from. Releases change the ports on purpose, so this is not part
# of make signoff. It compares with release 1.3.1.
TRACE_REFERENCE ?= 4b7f3d7
TRACE_CANDIDATE ?= .
TRACE_BENCH     ?= 64532b9
TRACE_PERIODS   ?= 0.941 0.833
TRACE_DIR       := $(BUILD)/trace

.PHONY: trace-compare
trace-compare:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)/reference $(TRACE_DIR)/candidate $(TRACE_DIR)/bench
	git archive $(TRACE_REFERENCE) rtl | tar -x -C $(TRACE_DIR)/reference
	if [ "$(TRACE_CANDIDATE)" = . ]; then cp -r rtl $(TRACE_DIR)/candidate/; \
	else git archive $(TRACE_CANDIDATE) rtl | tar -x -C $(TRACE_DIR)/candidate; fi
	git archive $(TRACE_BENCH) tb design.json | tar -x -C $(TRACE_DIR)/bench
	status=0; for period in $(TRACE_PERIODS); do \
	  THREADS=$(THREADS) TRACE_PERIOD=$$period tools/port_trace.sh $(TRACE_DIR)/reference \
	    $(TRACE_DIR)/reference_$$period $(TRACE_DIR)/bench || status=1; \
	  THREADS=$(THREADS) TRACE_PERIOD=$$period tools/port_trace.sh $(TRACE_DIR)/candidate \
	    $(TRACE_DIR)/candidate_$$period $(TRACE_DIR)/bench || status=1; \
	  scripts/compare_traces.py $(TRACE_DIR)/reference_$$period $(TRACE_DIR)/candidate_$$period \
	    --report $(BUILD)/checks/trace_compare_$$period.txt || status=1; \
	done; exit $$status
