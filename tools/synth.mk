# ------------------------------------------------------------------
# synth.mk    synthesis and equivalence check targets
# ------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
SYNTH_DIR     := $(BUILD)/syn
SYNTH_THREADS := 4
SYNTH_VT      ?= RVT LVT SLVT
SYNTH_EFFORT  ?= medium
SYNTH_PARAMS  ?= BEAT_SYMBOLS=64

# The netlist serves both grades and is mapped for the faster one
SYNTH_GRADE   := 1200mhz

# gatesyn settings shared by the full build and the unit probes
SYNTH_ENV = FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(SYNTH_THREADS) \
            SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_RTL="$(RTL)"

.PHONY: synth synth-unit eqcheck equivalence

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(STAMP)/synth_script.sha: FORCE
	@scripts/content_stamp.sh $@ tools/synth.tcl tools/synth.mk

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMP)/rtl.sha $(STAMP)/sdc.sha $(STAMP)/synth_script.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  SYNTH_SDC=constraints/func.sdc CORE_GRADE=$(SYNTH_GRADE) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -oE "^Warning: \[[A-Z]+-[0-9a-z/]+\]" $(SYNTH_DIR)/synth.log | sort | uniq -c || true
	grep -E "^Note: \[(FLOW-04|SDC)" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# A unit alone, as a size and timing probe while the top is not ready:
# make synth-unit UNIT=decoder. Without the block's constraints, the
# unit gets the block period and margins at its clock and a fifth of
# the period at every other port.
UNIT        ?= decoder
UNIT_PERIOD ?= 941

synth-unit: $(STAMP)/rtl.sha $(STAMP)/synth_script.sha
	rm -rf $(BUILD)/syn_$(UNIT)
	mkdir -p $(BUILD)/syn_$(UNIT)
	$(SYNTH_ENV) SYNTH_OUT=$(BUILD)/syn_$(UNIT) SYNTH_TOP=$(UNIT) SYNTH_PARAMS="" \
	  SYNTH_SDC= SYNTH_PERIOD=$(UNIT_PERIOD) \
	  gatesyn tools/synth.tcl > $(BUILD)/syn_$(UNIT)/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/syn_$(UNIT)/synth.log; exit 1; }
	cat $(BUILD)/syn_$(UNIT)/summary.txt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder and reads its inputs from in/ below it.
EQ_DIR     := $(BUILD)/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_WALL_S  ?= 3600

comma := ,
empty :=
space := $(empty) $(empty)
SYNTH_LIBRARIES = $(shell cat $(SYNTH_DIR)/libraries.txt)
EQ_LIBRARIES    = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBRARIES),'$(lib)'))

eqcheck: $(EQ_DIR)/equivalent

# Tool-neutral name for the landing checks
equivalence: eqcheck

$(EQ_DIR)/equivalent: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(foreach param,$(SYNTH_PARAMS),-G $(param)) \
	  $(addprefix --lib ,$(SYNTH_LIBRARIES)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/reference.found \
	  -o $(EQ_DIR)/in/reference.v $(RTL) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	tools/eqcheck/drop_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e "s|@LIBRARIES@|$(EQ_LIBRARIES)|" \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; exit 1; }
	grep Verdict $(EQ_DIR)/eqcheck.out
	touch $@
