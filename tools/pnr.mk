# ------------------------------------------------------------------
# pnr.mk    layout stages through placement
# ------------------------------------------------------------------

PNR         := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/syn/$(TOP).v
PNR_SDC     ?= constraints/func.sdc
LAYPNR      ?= laypnr
OPENROAD    ?= openroad
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

PNR_STAGES  := floorplan pdn scan_swap global_place scan_stitch spares place
PNR_ENV      = THREADS=$(THREADS) PNR_BUILD=$(PNR) PNR_SDC=$(PNR_SDC) FLOW_HOME=$(FLOW_HOME)

.PHONY: place $(filter-out place,$(PNR_STAGES)) picture check-floorplan check-floorplan-bad

place: $(PNR)/6_place.odb $(PNR)/6_place.def $(PNR)/6_place.v $(PNR)/scan_chains.txt
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
scan_swap: $(PNR)/3_scan_swap.odb
global_place: $(PNR)/4_global_place.odb $(PNR)/4_global_place.v
scan_stitch: $(PNR)/5_scan_stitch.odb
spares: $(PNR)/5_1_spares.odb
picture: doc/layout_placed.png

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# Each stage sees the common settings and its own section of
# flow/settings.tcl, so a setting of a late stage restarts only that
# stage.
settings_floorplan    := Floorplan
settings_pdn          := Power grid and taps
settings_scan_swap    := Scan
settings_global_place := Placement
settings_scan_stitch  := Scan
settings_spares       := Spare cells
settings_place        := Placement

$(PNR)/settings/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v section="$(settings_$*)" ' \
	    /^# -+$$/ { ruled = 1; next } \
	    ruled && /^# / { current = substr($$0, 3); ruled = 0; next } \
	    { ruled = 0 } \
	    current == "Common" || current == section' $< > $@

.PRECIOUS: $(PNR)/settings/%.tcl

$(STAMP)/pnr_netlist.sha: $(PNR_NETLIST) FORCE
	@scripts/content_stamp.sh $@ $(PNR_NETLIST)

$(STAMP)/pnr_sdc.sha: FORCE
	@scripts/content_stamp.sh $@ $(PNR_SDC)

# The floorplan also reads the pins of release 1.0
inputs_floorplan := flow/frozen_pins.tcl

$(STAMP)/pnr_%.sha: $(PNR)/settings/%.tcl FORCE
	@scripts/content_stamp.sh $@ flow/$*.tcl flow/session.tcl $(PNR)/settings/$*.tcl $(inputs_$*)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# $(1) stage, $(2) database or netlist variable
define pnr_stage
	@mkdir -p $(PNR)/logs
	@echo "layout: $(1)"
	@env $(PNR_ENV) $(2) $(LAYPNR) -exit flow/$(1).tcl > $(PNR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(PNR)/logs/$(1).log; exit 1; }
endef

$(PNR)/1_floorplan.odb: $(STAMP)/pnr_netlist.sha $(STAMP)/pnr_sdc.sha $(STAMP)/pnr_floorplan.sha
	$(call pnr_stage,floorplan,PNR_INPUT=$(PNR_NETLIST))

$(PNR)/2_pdn.odb: $(PNR)/1_floorplan.odb $(STAMP)/pnr_pdn.sha
	$(call pnr_stage,pdn,PNR_INPUT=$<)

$(PNR)/3_scan_swap.odb: $(PNR)/2_pdn.odb $(STAMP)/pnr_scan_swap.sha
	$(call pnr_stage,scan_swap,PNR_INPUT=$<)

$(PNR)/4_global_place.odb: $(PNR)/3_scan_swap.odb $(STAMP)/pnr_sdc.sha $(STAMP)/pnr_global_place.sha
	$(call pnr_stage,global_place,PNR_INPUT=$<)

$(PNR)/5_scan_stitch.odb: $(PNR)/4_global_place.odb $(STAMP)/pnr_scan_stitch.sha
	$(call pnr_stage,scan_stitch,PNR_INPUT=$<)

$(PNR)/4_global_place.v: $(PNR)/4_global_place.odb

$(PNR)/scan_chains.txt: $(PNR)/5_scan_stitch.odb

# Spare groups go in after the chains are stitched, so that their
# flip-flops join no chain, and are legalized with the rest.
$(PNR)/5_1_spares.odb: $(PNR)/5_scan_stitch.odb $(STAMP)/pnr_spares.sha
	$(call pnr_stage,spares,PNR_INPUT=$<)

$(PNR)/6_place.odb: $(PNR)/5_1_spares.odb $(STAMP)/pnr_sdc.sha $(STAMP)/pnr_place.sha
	$(call pnr_stage,place,PNR_INPUT=$<)

$(PNR)/6_place.def $(PNR)/6_place.v: $(PNR)/6_place.odb

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

doc/layout_placed.png: $(PNR)/6_place.def flow/picture.tcl flow/settings.tcl
	@echo "layout: picture"
	@env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PNR_DEF=$< PNR_PICTURE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR)/logs/picture.log 2>&1 \
	    || { tail -n 30 $(PNR)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --platform $(FLOW_HOME)/platforms/asap7 \
    --settings flow/settings.tcl --limits signoff/$(TOP).limits.toml

check-floorplan: $(PNR)/6_place.def $(PNR)/scan_chains.txt $(PNR_NETLIST)
	$(CHECK_FLOORPLAN) --def $(PNR)/6_place.def --chains $(PNR)/scan_chains.txt --netlist $(PNR_NETLIST)

# Passes only when the check rejects the broken case. Its own tally
# goes to a log, so that the expected misses read as what they are.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(PNR)/logs
	@if $(CHECK_FLOORPLAN) --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/scan_chains.txt \
	        --netlist $(BAD_CASE)/netlist.v > $(PNR)/logs/check_floorplan_bad.log 2>&1; then \
	    cat $(PNR)/logs/check_floorplan_bad.log; \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	    grep "^FAIL" $(PNR)/logs/check_floorplan_bad.log; \
	    echo "check_floorplan rejected the broken floorplan, as it must"; \
	fi

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal
# macros and open supplies fail the placed design, in both modes.
.PHONY: landing-checks landing-checks-bad

landing-checks: $(PNR)/5_scan_stitch.odb
	@mkdir -p $(PNR)/logs
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	    echo "landing checks with $$sdc"; \
	    status=0; \
	    env $(PNR_ENV) PNR_INPUT=$< PNR_SDC=$$sdc LANDING_MODE=$$(basename $$sdc .sdc) $(LAYPNR) -exit flow/landing_checks.tcl \
	        > $(PNR)/logs/landing_$$(basename $$sdc .sdc).log 2>&1 || status=$$?; \
	    grep -E "^(PASS|FAIL) |^landing:" $(PNR)/logs/landing_$$(basename $$sdc .sdc).log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

landing-checks-bad: $(PNR)/5_scan_stitch.odb
	@mkdir -p $(PNR)/logs
	@status=0; \
	env $(PNR_ENV) PNR_INPUT=$< PNR_SDC=tests/cases/landing_bad/func_bad.sdc LANDING_MODE=func \
	    LANDING_FAULTS=tests/cases/landing_bad/faults.tcl $(LAYPNR) -exit flow/landing_checks.tcl \
	    > $(PNR)/logs/landing_bad.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) |^landing:" $(PNR)/logs/landing_bad.log; \
	failed=$$(grep -c "^FAIL " $(PNR)/logs/landing_bad.log); \
	if [ $$status -ne 0 ] && [ $$failed -ge 4 ]; then echo "landing checks failed on the bad input, as expected"; \
	else echo "landing checks did not fail on the bad input"; exit 1; fi
