# ------------------------------------------------------------------
# checks.mk    the project's own checks beside sign-off
# ------------------------------------------------------------------

BUILD     ?= build
TOP       ?= toliman_fec
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

CHECKS       := $(BUILD)/checks
CHECKS_PNR   := $(BUILD)/pnr
CHECK_CONFIG ?= signoff/$(TOP).toml
CHECK_SYNTH  ?= $(BUILD)/syn/$(TOP).v

# The final layout is the DEF that sign-off reads
ifndef CHECK_FINAL
CHECK_FINAL := $(or $(shell $(PYTHON) -c 'import tomllib; \
    print(tomllib.load(open("$(CHECK_CONFIG)", "rb"))["files"]["def"])' 2>/dev/null),$(CHECKS_PNR)/11_final.def)
endif

# The latest layout, final once routed
CHECK_LAYOUT ?= $(firstword $(wildcard $(CHECK_FINAL)) $(CHECKS_PNR)/6_place.def)
VT_NETLIST   ?= $(CHECK_FINAL)
CLOCK_DEF    ?= $(CHECK_FINAL)
# The final stage's extraction counts the vias, which the report's own
# extraction would not
CLOCK_SPEF   ?= $(basename $(CLOCK_DEF)).spef
SCAN_NETLIST ?= $(CHECK_LAYOUT)
SCAN_CHAINS  ?= $(CHECKS_PNR)/scan_chains.txt

CHECKS_ENV := FLOW_HOME=$(FLOW_HOME) CHECKS_BUILD=$(CHECKS)

.PHONY: prove-mutant checks checks-bad check-gated check-vt clock-report clock-report-1200mhz check-reset-x check-scan check-bumps

checks: check-bumps check-gated check-vt clock-report clock-report-1200mhz check-reset-x check-scan prove-mutant

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-gated:
	$(CHECKS_ENV) $(PYTHON) scripts/gated_share.py --netlist $(CHECK_SYNTH) --stage synth
	$(CHECKS_ENV) $(PYTHON) scripts/gated_share.py --netlist $(CHECK_LAYOUT) --stage layout

# The sign-off configuration's supply feed points follow the M9 straps
# of the final layout under the bump pads of the integration notes.
check-bumps:
	$(PYTHON) scripts/bump_sources.py $(CHECK_FINAL) --check $(CHECK_CONFIG)

check-vt:
	$(CHECKS_ENV) $(PYTHON) scripts/vt_share.py --netlist $(VT_NETLIST)

# Both grades: the gate enables have a cycle less time at 1.2 GHz, and
# the idle ratio is that of the grade's own workload. Each report is made
# again at every call, since it rests on sign-off power runs whose
# inputs make cannot see.
clock-report:
	$(CHECKS_ENV) CORE_GRADE=1062mhz $(PYTHON) scripts/clock_report.py --def $(CLOCK_DEF) --routed-def $(CHECK_FINAL) \
	    --parasitics $(CLOCK_SPEF) --config $(CHECK_CONFIG) --work $(CHECKS)/clock --report $(CHECKS)/clock_report.txt

clock-report-1200mhz:
	$(CHECKS_ENV) CORE_GRADE=1200mhz $(PYTHON) scripts/clock_report.py --def $(CLOCK_DEF) --routed-def $(CHECK_FINAL) \
	    --parasitics $(CLOCK_SPEF) --config signoff/$(TOP)_1200mhz.toml --work $(CHECKS)/clock_1200mhz \
	    --report $(CHECKS)/clock_report_1200mhz.txt

# The one surviving mutant, proved equivalent under the reset length
prove-mutant:
	scripts/prove_mutant.sh

check-reset-x:
	$(CHECKS_ENV) tools/reset_x.sh rtl
	$(CHECKS_ENV) tools/reset_x.sh netlist $(CHECK_SYNTH) synth
	$(CHECKS_ENV) RESET_X_PERIOD=0.833 RESET_X_SUFFIX=_1200mhz tools/reset_x.sh rtl
	$(CHECKS_ENV) RESET_X_PERIOD=0.833 RESET_X_SUFFIX=_1200mhz tools/reset_x.sh netlist $(CHECK_SYNTH) synth

check-scan:
	$(CHECKS_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each check runs on its broken case under tests/cases/checks_bad and
# must fail, with exactly the expected number of FAIL lines that match.
# $(1) name, $(2) command, $(3) pattern, $(4) count
BAD      := tests/cases/checks_bad
BAD_LOGS := $(CHECKS)/bad

define bad_case
	if $(2) > $(BAD_LOGS)/$(1).log 2>&1; then \
	    echo "checks-bad: $(1) passed its bad input"; status=1; \
	elif [ "$$(grep -cE '$(3)' $(BAD_LOGS)/$(1).log)" != "$(4)" ]; then \
	    grep -E '^FAIL' $(BAD_LOGS)/$(1).log; \
	    echo "checks-bad: $(1) failed, but not with the $(4) expected misses"; status=1; \
	else \
	    grep -E '$(3)' $(BAD_LOGS)/$(1).log | sed 's/^/    /'; \
	    echo "checks-bad: $(1) failed as expected"; \
	fi;
endef

checks-bad:
	@mkdir -p $(BAD_LOGS)
	@status=0; \
	$(call bad_case,gated_share,$(CHECKS_ENV) $(PYTHON) scripts/gated_share.py \
	    --netlist $(BAD)/gated/netlist.v --stage bad --report $(BAD_LOGS)/gated_share.txt,^FAIL gated_share_bad_pct,1) \
	$(call bad_case,gated_share_unit,$(CHECKS_ENV) $(PYTHON) scripts/gated_share.py \
	    --netlist $(BAD)/gated_unit/netlist.v --stage bad --report $(BAD_LOGS)/gated_share_unit.txt,^FAIL unit_gates_without_region_bad,1) \
	$(call bad_case,vt_share,$(CHECKS_ENV) $(PYTHON) scripts/vt_share.py \
	    --netlist $(BAD)/vt/netlist.v --report $(BAD_LOGS)/vt_share.txt,^FAIL slvt_share_pct,1) \
	$(call bad_case,clock_report,$(CHECKS_ENV) $(PYTHON) scripts/clock_report.py \
	    --def $(BAD)/clock/placed.def --sdc $(BAD)/clock/func.sdc \
	    --power-reports $(BAD)/clock/power_workload.json $(BAD)/clock/power_idle.json \
	    --work $(BAD_LOGS)/clock --report $(BAD_LOGS)/clock_report.txt,^FAIL ((insertion|skew)_clk_core_(ss|ff)_ps|idle_ratio_pct),5) \
	$(call bad_case,clock_report_unit,$(CHECKS_ENV) $(PYTHON) scripts/clock_report.py \
	    --def $(BAD)/clock_unit/placed.def --sdc $(BAD)/clock_unit/func.sdc \
	    --power-reports $(BAD)/clock_unit/power_workload.json $(BAD)/clock_unit/power_idle.json \
	    --work $(BAD_LOGS)/clock_unit --report $(BAD_LOGS)/clock_report_unit.txt,^FAIL unit_gates_in_regions,1) \
	$(call bad_case,compare_abstract,$(PYTHON) scripts/compare_abstract.py \
	    --reference $(BAD)/abstract/released.lef --lef $(BAD)/abstract/changed.lef,^FAIL (size|pin order|layers|pin shapes):,4) \
	$(call bad_case,reset_x,$(CHECKS_ENV) CHECKS_BUILD=$(BAD_LOGS) tools/reset_x.sh sources bad \
	    $(BAD)/reset_x/toliman_fec.sv,^FAIL (tl_ack_seq|pm_wake_ack) is X,2) \
	$(call bad_case,scan_shift,$(CHECKS_ENV) $(PYTHON) scripts/scan_shift.py \
	    --netlist $(BAD)/scan/netlist.v --chains $(BAD)/scan/scan_chains.txt \
	    --work $(BAD_LOGS)/scan --report $(BAD_LOGS)/scan_shift.txt,^FAIL chain,1) \
	$(call bad_case,bump_sources,$(PYTHON) scripts/bump_sources.py \
	    $(BAD)/bumps/final.def --check $(BAD)/bumps/stale.toml,^FAIL bump_sources,2) \
	$(call bad_case,grade_config,scripts/grade_config.py \
	    --check $(BAD)/grades/stale_1200mhz.toml,^GRADE FAIL,1) \
	if [ $$status -ne 0 ]; then echo "checks-bad: a check passed or failed for the wrong reason"; fi; \
	exit $$status

# ------------------------------------------------------------------
# Bench in the four-state simulator
# ------------------------------------------------------------------

.PHONY: bench-sim

bench-sim:
	tools/bench_sim.sh
