# ------------------------------------------------------------------
# handoff.mk    views for chip integration and their checks
# ------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_LIBS  := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(HANDOFF_LIBS) $(TOP).v $(TOP)_supplies.v \
                 $(TOP).spef func.sdc shift.sdc clock_report.txt)

.PHONY: handoff check-abstract check-models

handoff: $(HANDOFF_FILES) check-abstract

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The GDS is the merged and filled layout that sign-off judges.
$(HANDOFF)/$(TOP).gds: $(PNR)/11_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(PNR)/11_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).spef: $(PNR)/11_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_supplies.v $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The project's clock report, made again once the final layout is newer
$(HANDOFF)/clock_report.txt: $(CHECKS)/clock_report.txt
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/clock_report.txt: $(CLOCK_DEF) $(CHECK_FINAL) scripts/clock_report.py scripts/clock_report.tcl $(SDC)
	$(CHECKS_ENV) $(PYTHON) scripts/clock_report.py --def $(CLOCK_DEF) --routed-def $(CHECK_FINAL) \
	    --parasitics $(CLOCK_SPEF) --config $(CHECK_CONFIG) --work $(CHECKS)/clock --report $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Pins on the die's edges and their layers, supplies on M8 and M9,
# obstructions on M1 to M7.
check-abstract: $(HANDOFF)/$(TOP).lef $(PNR)/11_final.def $(PNR)/11_final.v
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_abstract.py --lef $< --def $(PNR)/11_final.def --netlist $(PNR)/11_final.v \
	    | tee $(CHECKS)/abstract_check.txt

# Each timing model against flat timing of the final netlist and SPEF,
# port by port, one corner and mode a session.
check-models: $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS) $(TOP).v $(TOP).spef)
	$(PYTHON) scripts/model_check.py --timer "$(LAYPNR) -exit" --views $(HANDOFF) \
	    --netlist $(HANDOFF)/$(TOP).v --spef $(HANDOFF)/$(TOP).spef --jobs $(THREADS) \
	    --work $(CHECKS)/models --report $(CHECKS)/model_check.txt
