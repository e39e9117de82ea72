# ------------------------------------------------------------------
# eco.mk    release 1.1: functional ECO on the 1.0 layout
# ------------------------------------------------------------------

# Release 1.0, whose routed database is the start of the ECO. The
# layout is rebuilt from that commit at the thread count it was signed
# off with, which repeats it exactly.
ECO_RELEASE  := 593b6abfd09c1e740445dd103baa00c94d4ac585
BASE_THREADS := 8

ECO_BASE := $(BUILD)/base
BASE_PNR := $(ECO_BASE)/src/build/pnr
BASE_SYN := $(ECO_BASE)/src/build/syn
ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src
ECO_SYN  := $(ECO_SRC)/build/syn
ECO_PNR  := $(ECO)/pnr
ECO_EQ   := $(ECO)/eqcheck

ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPY    := rtl tb constraints tools scripts flow model signoff design.json Makefile
ECO_LEF     := $(foreach vt,R L SL,$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ROUTE_PLATFORM)/lef/fakeram_256x128.lef

ECO_ENV = THREADS=$(THREADS) PNR_BUILD=$(ECO_PNR) PNR_SDC=$(PNR_SDC) \
          PNR_SDC_SHIFT=$(PNR_SDC_SHIFT) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD)

ECO_FINAL := $(ECO_PNR)/11_final.odb $(ECO_PNR)/11_final.def $(ECO_PNR)/11_final.v $(ECO_PNR)/11_final.spef

.PHONY: base eco-src eco-synth eco-changed eco-patch eco eco-final eco-gds eco-equivalence

base:        $(BASE_PNR)/11_final.gds
eco-src:     $(ECO_SRC)/patched
eco-synth:   $(ECO_SYN)/$(TOP).v
eco-changed: $(ECO)/changed.txt
eco-patch:   $(ECO_PNR)/12_patch.odb
eco:         $(ECO_PNR)/14_eco.odb
eco-final:   $(ECO_FINAL)
eco-gds:     $(ECO_PNR)/11_final.gds

# ------------------------------------------------------------------
# Base: the routed database of release 1.0
# ------------------------------------------------------------------

$(BASE_PNR)/11_final.gds:
	@git cat-file -e $(ECO_RELEASE)^{commit} 2>/dev/null \
	    || { echo "eco: release 1.0 ($(ECO_RELEASE)) is not in this clone"; exit 1; }
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/src
	git archive $(ECO_RELEASE) | tar -x -C $(ECO_BASE)/src
	$(MAKE) -C $(ECO_BASE)/src gds BUILD=build THREADS=$(BASE_THREADS)

$(BASE_PNR)/11_final.odb $(BASE_PNR)/11_final.v $(BASE_SYN)/$(TOP).v: $(BASE_PNR)/11_final.gds

# ------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------

$(STAMP)/eco_src.sha: FORCE
	@scripts/content_stamp.sh $@ $(ECO_PATCHES) eco/design.json $(shell find $(ECO_COPY) -type f -not -path '*/__pycache__/*' | sort)

# A copy of the 1.0 sources with the RTL and bench patches applied. Its
# build folder stays, so that its own stamps decide what to rebuild.
$(ECO_SRC)/patched: $(STAMP)/eco_src.sha
	mkdir -p $(ECO_SRC)
	rsync -a --delete --exclude /build --exclude /patched $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed 's|build/eco/src/||' eco/design.json > $(ECO_SRC)/design.json
	touch $@

$(STAMP)/eco_rtl.sha: FORCE
	@scripts/content_stamp.sh $@ eco/rtl.patch $(RTL) design.json

$(ECO_SYN)/$(TOP).v: $(STAMP)/eco_rtl.sha $(STAMP)/sdc.sha $(STAMP)/synth_script.sha | $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) synth BUILD=build THREADS=$(THREADS)
	touch $@

# ------------------------------------------------------------------
# End points whose next state changed
# ------------------------------------------------------------------

# eqcheck compares the 1.0 netlist, guided by the stages of its own
# synthesis, with the patched RTL. The points that it shows to differ,
# each with a counterexample, are the patch's end points. That no other
# point changed is proved by sign-off's equiv, which compares the
# patched layout with the synthesized netlist of the patched RTL.
$(ECO)/changed.txt: $(STAMP)/eco_rtl.sha $(BASE_SYN)/$(TOP).v tools/eqcheck/job.yaml.in tools/eqcheck/changed_points.py | $(ECO_SRC)/patched
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/in
	cd $(ECO_SRC) && gatesyn ref --top $(TOP) $(foreach param,$(SYNTH_PARAMS),-G $(param)) \
	  $(addprefix --lib ,$(shell cat $(BASE_SYN)/libraries.txt)) \
	  --remove-port scan_out --findings $(CURDIR)/$(ECO_EQ)/in/reference.found \
	  -o $(CURDIR)/$(ECO_EQ)/in/reference.v $(RTL) > $(CURDIR)/$(ECO_EQ)/reference.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(ECO_EQ)/reference.log; exit 1; }
	tools/eqcheck/drop_outputs.py $(BASE_SYN)/$(TOP).v $(ECO_EQ)/in/netlist.v $(TOP) scan_out
	cp -r $(BASE_SYN)/stages $(ECO_EQ)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach lib,$(shell cat $(BASE_SYN)/libraries.txt),'$(lib)'))|" \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    tools/eqcheck/job.yaml.in > $(ECO_EQ)/job.yaml
	cd $$(realpath $(ECO_EQ)) && { status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; echo $$status > exit_code; }
	tools/eqcheck/changed_points.py $(ECO_EQ)/report.json $(ECO_EQ)/exit_code > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

$(STAMP)/eco_%.sha: FORCE
	@scripts/content_stamp.sh $@ flow/$*.tcl flow/eco_settings.tcl flow/route_session.tcl flow/settings.tcl flow/extract.tcl

# $(1) script of flow/, $(2) log, $(3) input database, $(4) more of
# the environment
define eco_stage
	@mkdir -p $(ECO_PNR)/logs
	@echo "eco: $(2)"
	@env $(ECO_ENV) PNR_INPUT=$(3) $(4) $(LAYPNR) -exit flow/$(1).tcl > $(ECO_PNR)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(ECO_PNR)/logs/$(2).log; exit 1; }
endef

$(ECO_PNR)/patch.tcl: $(ECO)/changed.txt $(ECO_SYN)/$(TOP).v $(BASE_SYN)/$(TOP).v $(BASE_PNR)/11_final.v scripts/eco_cones.py
	@mkdir -p $(ECO_PNR)/reports
	$(PYTHON) scripts/eco_cones.py --old $(BASE_SYN)/$(TOP).v --new $(ECO_SYN)/$(TOP).v \
	    --routed $(BASE_PNR)/11_final.v --changed $(ECO)/changed.txt --prefix eco11_ \
	    --lef $(ECO_LEF) --tcl $@ --report $(ECO_PNR)/reports/cones.txt

$(ECO_PNR)/12_patch.odb: $(BASE_PNR)/11_final.odb $(ECO_PNR)/patch.tcl $(STAMP)/route_sdc.sha $(STAMP)/eco_eco_patch.sha
	$(call eco_stage,eco_patch,patch,$<,ECO_PATCH=$(ECO_PNR)/patch.tcl)

# Repair of the routed patch, at FF alone and then at both corners, as
# in the flow of release 1.0
$(ECO_PNR)/13_eco_fast.odb: $(ECO_PNR)/12_patch.odb $(STAMP)/route_sdc.sha $(STAMP)/eco_eco.sha
	$(call eco_stage,eco,eco_fast,$<,PNR_CORNERS=ff PNR_ECO_NAME=13_eco_fast)

$(ECO_PNR)/14_eco.odb: $(ECO_PNR)/13_eco_fast.odb $(STAMP)/route_sdc.sha $(STAMP)/eco_eco.sha
	$(call eco_stage,eco,eco,$<,PNR_ECO_NAME=14_eco)

# The final stage of the flow, which keeps its name 11_final. Views and
# checks of an earlier ECO layout are removed with it.
$(ECO_FINAL) &: $(ECO_PNR)/14_eco.odb $(STAMP)/route_sdc.sha $(STAMP)/eco_final.sha
	rm -rf $(ECO_PNR)/views $(ECO_CHECKS) $(HANDOFF)
	$(call eco_stage,final,final,$<)

$(ECO_PNR)/11_final.gds: $(ECO_PNR)/11_final.def $(STAMP)/route_gds.sha
	@echo "eco: gds"
	@$(PYTHON) flow/gds.py --def $< --out $@ --platform $(ROUTE_PLATFORM) --top $(TOP) \
	    --macro fakeram_256x128 --allow-empty 'fakeram_256x128' > $(ECO_PNR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(ECO_PNR)/logs/gds.log; exit 1; }
	@cat $(ECO_PNR)/logs/gds.log

# ------------------------------------------------------------------
# Own checks and hand-off views of the ECO layout
# ------------------------------------------------------------------

# The targets of the flow run on the ECO's folder. Its final files are
# made here alone, so they are passed as old, and what is derived from
# them is removed whenever they are made again.
ECO_CHECKS := $(ECO)/checks
ECO_VARS   := PNR=$(ECO_PNR) CHECKS_PNR=$(ECO_PNR) CHECKS=$(ECO_CHECKS) \
              CHECK_CONFIG=signoff/$(TOP)_eco.toml CHECK_SYNTH=$(ECO_SYN)/$(TOP).v \
              SCAN_CHAINS=$(BASE_PNR)/scan_chains.txt
ECO_OLD    := $(addprefix -o ,$(ECO_FINAL) $(ECO_PNR)/11_final.gds)

.PHONY: eco-checks eco-handoff

eco-checks: $(ECO_PNR)/11_final.gds $(ECO_SYN)/$(TOP).v
	RESET_X_DESIGN=eco/design.json $(MAKE) checks $(ECO_VARS) $(ECO_OLD)

eco-handoff: $(ECO_PNR)/11_final.gds
	$(MAKE) handoff check-models $(ECO_VARS) $(ECO_OLD)

# ------------------------------------------------------------------
# Equivalence of the patched synthesis with the patched RTL
# ------------------------------------------------------------------

eco-equivalence: $(ECO_SYN)/$(TOP).v
	$(MAKE) -C $(ECO_SRC) equivalence BUILD=build
