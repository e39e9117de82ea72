# ------------------------------------------------------------------
# handoff.mk    views for chip integration and their checks
# ------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_LIBS      := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib))
HANDOFF_LIBS_1200 := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)_1200mhz_$(mode)_$(corner).lib))
HANDOFF_FILES     := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_LIBS_1200) \
                     $(TOP).v $(TOP)_supplies.v $(TOP).spef func.sdc shift.sdc func_1200mhz.sdc shift_1200mhz.sdc \
                     clock_report.txt clock_report_1200mhz.txt)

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

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_supplies.v $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS) $(HANDOFF_LIBS_1200)) \
$(addprefix $(HANDOFF)/,func.sdc shift.sdc func_1200mhz.sdc shift_1200mhz.sdc): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The project's clock reports of both grades, each from a run of its
# check in the same make
$(HANDOFF)/clock_report.txt: clock-report
	@mkdir -p $(@D)
	cp $(CHECKS)/clock_report.txt $@

$(HANDOFF)/clock_report_1200mhz.txt: clock-report-1200mhz
	@mkdir -p $(@D)
	cp $(CHECKS)/clock_report_1200mhz.txt $@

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
check-models: $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS) $(HANDOFF_LIBS_1200) $(TOP).v $(TOP).spef) \
        $(addprefix $(HANDOFF)/,func.sdc shift.sdc func_1200mhz.sdc shift_1200mhz.sdc)
	status=0; \
	$(PYTHON) scripts/model_check.py --timer "$(LAYPNR) -exit" --views $(HANDOFF) --sdc-dir $(HANDOFF) \
	    --netlist $(HANDOFF)/$(TOP).v --spef $(HANDOFF)/$(TOP).spef --jobs $(THREADS) \
	    --work $(CHECKS)/models --report $(CHECKS)/model_check.txt || status=1; \
	$(PYTHON) scripts/model_check.py --timer "$(LAYPNR) -exit" --views $(HANDOFF) --sdc-dir $(HANDOFF) --grade 1200mhz \
	    --netlist $(HANDOFF)/$(TOP).v --spef $(HANDOFF)/$(TOP).spef --jobs $(THREADS) \
	    --work $(CHECKS)/models_1200mhz --report $(CHECKS)/model_check_1200mhz.txt || status=1; \
	exit $$status
