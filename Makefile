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
-include tools/eco.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/trace.mk

.PHONY: help
help:
	@echo "make model | synth | place | signoff | test"

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

# make test is the command that CI runs on every landing
.PHONY: test ci-function ci-early

# Release 1.1 is signed off with its own configuration. The flow of
# release 1.0, which CI runs through placement, keeps its own.
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
BASE_CONFIG    := signoff/$(TOP).toml
SIGNOFF_FLAGS  ?=
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

test:
	scripts/ci_steps.sh

ci-function: eco-src
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_function

ci-early: $(BUILD)/pnr/6_place.def
	signoff run $(BASE_CONFIG) --early $(BUILD)/pnr/6_place.def --out $(BUILD)/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Rebuilds the layout of release 1.0 from its commit and the ECO of
# release 1.1 on it, runs the whole sign-off, the project's own checks
# and the hand-off views of the ECO layout.
.PHONY: signoff

signoff: eco-gds eco-synth
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) eco-checks || status=1; \
	$(MAKE) eco-handoff || status=1; exit $$status
