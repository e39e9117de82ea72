# ------------------------------------------------------------------
# route.mk    layout stages after placement, GDS and views
# ------------------------------------------------------------------

PNR            ?= $(BUILD)/pnr
PNR_SDC        ?= constraints/func.sdc
PNR_SDC_SHIFT  ?= constraints/shift.sdc
LAYPNR         ?= laypnr
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
VIEWS          := $(PNR)/views
ROUTE_PLATFORM := $(FLOW_HOME)/platforms/asap7

ROUTE_ENV = THREADS=$(THREADS) PNR_BUILD=$(PNR) PNR_SDC=$(PNR_SDC) \
            PNR_SDC_SHIFT=$(PNR_SDC_SHIFT) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD)

ROUTE_FINAL := $(PNR)/11_final.odb $(PNR)/11_final.def $(PNR)/11_final.v $(PNR)/11_final.spef
# The 1.0625 GHz grade's views keep their names, and the 1.2 GHz
# grade's carry it in theirs.
VIEW_NAMES  := $(TOP) $(TOP)_1200mhz
ROUTE_VIEWS := $(VIEWS)/$(TOP).lef \
               $(foreach name,$(VIEW_NAMES),$(foreach corner,ss tt ff,$(foreach mode,func shift,$(VIEWS)/$(name)_$(mode)_$(corner).lib))) \
               $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_supplies.v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).gds \
               $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/func_1200mhz.sdc $(VIEWS)/shift_1200mhz.sdc

.PHONY: cts global_route route eco final gds views

cts:          $(PNR)/7_cts.odb
global_route: $(PNR)/8_grt.odb
route:        $(PNR)/9_route.odb
eco:          $(PNR)/10_eco_fast.odb $(PNR)/10_eco.odb
final:        $(ROUTE_FINAL)
gds:          $(PNR)/11_final.gds
views:        $(ROUTE_VIEWS)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# Every stage reads the whole of flow/settings.tcl, so all of it is
# stamped, with the session script and the stage's own.
$(STAMP)/route_sdc.sha: FORCE
	@scripts/content_stamp.sh $@ $(PNR_SDC) $(PNR_SDC_SHIFT)

$(STAMP)/route_%.sha: FORCE
	@scripts/content_stamp.sh $@ flow/$*.tcl flow/route_session.tcl flow/settings.tcl flow/extract.tcl

$(STAMP)/route_gds.sha: FORCE
	@scripts/content_stamp.sh $@ flow/gds.py

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# $(1) script of flow/, $(2) log, $(3) input database, $(4) more of
# the environment
define route_stage
	@mkdir -p $(PNR)/logs
	@echo "layout: $(2)"
	@env $(ROUTE_ENV) PNR_INPUT=$(3) $(4) $(LAYPNR) -exit flow/$(1).tcl > $(PNR)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(PNR)/logs/$(2).log; exit 1; }
endef

$(PNR)/7_cts.odb: $(PNR)/6_place.odb $(STAMP)/route_sdc.sha $(STAMP)/route_cts.sha
	$(call route_stage,cts,cts,$<)

$(PNR)/8_grt.odb: $(PNR)/7_cts.odb $(STAMP)/route_sdc.sha $(STAMP)/route_global_route.sha
	$(call route_stage,global_route,global_route,$<)

$(PNR)/9_route.odb: $(PNR)/8_grt.odb $(STAMP)/route_sdc.sha $(STAMP)/route_route.sha
	$(call route_stage,route,route,$<)

$(PNR)/10_eco_fast.odb: $(PNR)/9_route.odb $(STAMP)/route_sdc.sha $(STAMP)/route_eco.sha
	$(call route_stage,eco,eco_fast,$<,PNR_CORNERS=ff PNR_ECO_NAME=10_eco_fast)

$(PNR)/10_eco.odb: $(PNR)/10_eco_fast.odb $(STAMP)/route_sdc.sha $(STAMP)/route_eco.sha
	$(call route_stage,eco,eco,$<)

$(ROUTE_FINAL) &: $(PNR)/10_eco.odb $(STAMP)/route_sdc.sha $(STAMP)/route_final.sha
	$(call route_stage,final,final,$<)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout merges the kit's cell layouts into the final DEF. The kit
# ships no layout of the SRAM, which stays a black box of its LEF.
$(PNR)/11_final.gds: $(PNR)/11_final.def $(STAMP)/route_gds.sha
	@mkdir -p $(PNR)/logs
	@echo "layout: gds"
	@$(PYTHON) flow/gds.py --def $< --out $@ --platform $(ROUTE_PLATFORM) --top $(TOP) \
	    --macro fakeram_256x128 --allow-empty 'fakeram_256x128' > $(PNR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(PNR)/logs/gds.log; exit 1; }
	@cat $(PNR)/logs/gds.log

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# One session a corner, so that no view takes another corner's delays.
# The slow session also writes the abstract and the netlist with supply
# connections.
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_supplies.v $(VIEWS)/$(TOP)_func_ss.lib $(VIEWS)/$(TOP)_shift_ss.lib &: \
        $(ROUTE_FINAL) $(STAMP)/route_views.sha $(STAMP)/route_sdc.sha
	$(call route_stage,views,views_ss,$(PNR)/11_final.odb,PNR_CORNERS=ss PNR_VIEWS=$(VIEWS) PNR_SPEF=$(PNR)/11_final.spef PNR_VIEW_GRADE=1062mhz)

$(VIEWS)/$(TOP)_func_tt.lib $(VIEWS)/$(TOP)_shift_tt.lib &: $(ROUTE_FINAL) $(STAMP)/route_views.sha $(STAMP)/route_sdc.sha
	$(call route_stage,views,views_tt,$(PNR)/11_final.odb,PNR_CORNERS=tt PNR_VIEWS=$(VIEWS) PNR_SPEF=$(PNR)/11_final.spef PNR_VIEW_GRADE=1062mhz)

$(VIEWS)/$(TOP)_func_ff.lib $(VIEWS)/$(TOP)_shift_ff.lib &: $(ROUTE_FINAL) $(STAMP)/route_views.sha $(STAMP)/route_sdc.sha
	$(call route_stage,views,views_ff,$(PNR)/11_final.odb,PNR_CORNERS=ff PNR_VIEWS=$(VIEWS) PNR_SPEF=$(PNR)/11_final.spef PNR_VIEW_GRADE=1062mhz)

$(VIEWS)/$(TOP)_1200mhz_func_%.lib $(VIEWS)/$(TOP)_1200mhz_shift_%.lib: $(ROUTE_FINAL) $(STAMP)/route_views.sha $(STAMP)/route_sdc.sha
	$(call route_stage,views,views_1200mhz_$*,$(PNR)/11_final.odb,PNR_CORNERS=$* PNR_VIEWS=$(VIEWS) PNR_SPEF=$(PNR)/11_final.spef PNR_VIEW_GRADE=1200mhz)

$(VIEWS)/$(TOP).v: $(PNR)/11_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).spef: $(PNR)/11_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(PNR)/11_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The constraints of each grade stand alone, with the grade set ahead
# of the common source. Shift mode is the same in both grades.
$(VIEWS)/func.sdc: constraints/func.sdc scripts/grade_sdc.sh
	@mkdir -p $(@D)
	scripts/grade_sdc.sh 1062mhz $< > $@

$(VIEWS)/func_1200mhz.sdc: constraints/func.sdc scripts/grade_sdc.sh
	@mkdir -p $(@D)
	scripts/grade_sdc.sh 1200mhz $< > $@

$(VIEWS)/shift.sdc $(VIEWS)/shift_1200mhz.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# Picture of the routed block
# ------------------------------------------------------------------

.PHONY: picture-routed

picture-routed: doc/layout_routed.png

doc/layout_routed.png: $(PNR)/11_final.def flow/picture.tcl flow/settings.tcl
	@echo "layout: routed picture"
	@env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PNR_DEF=$< PNR_PICTURE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR)/logs/picture_routed.log 2>&1 \
	    || { tail -n 30 $(PNR)/logs/picture_routed.log; exit 1; }
	@convert $@ -colors 64 $@
