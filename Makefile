# ------------------------------------------------------------------
# Makefile    Toliman-FEC build, from RTL to sign-off
# ------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
TOP        := toliman_fec
BUILD      := build
THREADS    ?= 8

RTL        := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.s\?v\)".*/\1/p' design.json 2>/dev/null)
RTL        := $(if $(RTL),$(RTL),$(wildcard rtl/*.sv))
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

.PHONY: help
help:
	@echo "make model | synth | place | signoff | test"
