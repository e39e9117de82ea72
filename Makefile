# ------------------------------------------------------------------
# Makefile    Toliman-FEC build, from RTL to sign-off
# ------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
TOP        := toliman_fec
BUILD      := build
THREADS    ?= 8

RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC        := constraints/func.sdc constraints/shift.sdc

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# Each stage depends on a stamp that changes only with the content of
# its inputs. The stamp rule always runs and leaves the date alone
# when nothing changed.

STAMP := $(BUILD)/stamps
.PHONY: FORCE
FORCE:

# A recipe that fails leaves no target behind for the next make to trust
.DELETE_ON_ERROR:

$(STAMP)/rtl.sha: FORCE
	@scripts/content_stamp.sh $@ $(RTL) design.json

$(STAMP)/sdc.sha: FORCE
	@scripts/content_stamp.sh $@ $(SDC)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

-include model/murphi/model.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/route.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/base.mk
-include tools/trace.mk

.PHONY: help
help:
	@echo "make model | synth | place | signoff | test"

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

# make test is the command that CI runs on every landing
.PHONY: test ci-function ci-early

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FLAGS  ?=
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

test:
	scripts/ci_steps.sh

# The 1.2 GHz grade: the same bench lines with clk_core at 0.833 ns
GRADE_CONFIG := signoff/$(TOP)_1200mhz.toml
GRADE_DESIGN := designs/$(TOP)_1200mhz.json
.PHONY: check-grades ci-function-1200mhz function-1200mhz

check-grades:
	scripts/grade_design.py --check 0.833 $(GRADE_DESIGN)
	scripts/grade_config.py --check $(GRADE_CONFIG)

ci-function-1200mhz: check-grades
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_function_1200mhz

function-1200mhz: check-grades
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function_1200mhz

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_function

# Both grades side by side, each on half of the cores that this make
# may use, or both on the one core
CORE_HALVES   := $(shell python3 -c 'import os; cores = sorted(os.sched_getaffinity(0)); half = max(1, len(cores) // 2); \
                     print(",".join(map(str, cores[:half])), ",".join(map(str, cores[half:] or cores)))')
SIGNOFF_CORES ?= $(word 1,$(CORE_HALVES))
GRADE_CORES   ?= $(word 2,$(CORE_HALVES))

ci-early: $(BUILD)/pnr/6_place.def
	@mkdir -p $(BUILD)/signoff
	status=0; \
	taskset -c $(SIGNOFF_CORES) signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/6_place.def \
	    --out $(BUILD)/signoff/ci_early > $(BUILD)/signoff/ci_early.log 2>&1 & block=$$!; \
	taskset -c $(GRADE_CORES) signoff run $(GRADE_CONFIG) --early $(BUILD)/pnr/6_place.def \
	    --out $(BUILD)/signoff/ci_early_1200mhz > $(BUILD)/signoff/ci_early_1200mhz.log 2>&1 & grade=$$!; \
	wait $$block || status=1; wait $$grade || status=1; \
	cat $(BUILD)/signoff/ci_early.log $(BUILD)/signoff/ci_early_1200mhz.log; exit $$status

# Directed lag bench of the top and the unit testbenches
.PHONY: lag-bench unit-benches

lag-bench:
	status=0; tools/lag_bench.sh || status=1; \
	LAG_PERIOD=0.833 LAG_BUILD=$(BUILD)/lag_1200mhz tools/lag_bench.sh || status=1; exit $$status

unit-benches:
	status=0; tb/unit/link_units.sh || status=1; tb/unit/run_decoder.sh || status=1; exit $$status

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Rebuilds every stage that a committed input changed and the layout
# of release 1.0 from its commit, which the frozen check compares with,
# then runs the whole sign-off of both grades side by side, each on
# cores of its own, and after them the project's own checks at both
# clocks and the hand-off views of both grades.
.PHONY: signoff

signoff: base synth place final gds check-grades
	@mkdir -p $(BUILD)/signoff
	status=0; \
	taskset -c $(SIGNOFF_CORES) signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff/$(TOP).log 2>&1 & block=$$!; \
	taskset -c $(GRADE_CORES) signoff run $(GRADE_CONFIG) --out $(BUILD)/signoff/$(TOP)_1200mhz $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff/$(TOP)_1200mhz.log 2>&1 & grade=$$!; \
	wait $$block || status=1; wait $$grade || status=1; \
	cat $(BUILD)/signoff/$(TOP).log $(BUILD)/signoff/$(TOP)_1200mhz.log; \
	$(MAKE) -j4 checks handoff || status=1; \
	$(MAKE) check-models || status=1; exit $$status
