# ------------------------------------------------------------------
# base.mk    release 1.0 layout for the frozen check
# ------------------------------------------------------------------

# Release 1.0, whose routed DEF the frozen check holds pins, pin order
# and outline to. The layout is rebuilt from that commit at the thread
# count it was signed off with, which repeats it exactly.
BASE_RELEASE := 593b6abfd09c1e740445dd103baa00c94d4ac585
BASE_THREADS := 8

BASE     := $(BUILD)/base
BASE_PNR := $(BASE)/src/build/pnr
BASE_LEF := $(BASE_PNR)/views/$(TOP).lef

.PHONY: base base-abstract compare-abstract frozen-pins

base:          $(BASE_PNR)/11_final.gds
base-abstract: $(BASE_LEF)

# ------------------------------------------------------------------
# Layout of release 1.0
# ------------------------------------------------------------------

# The commit's own make runs in the export. Variables given on this
# command line would pass down to it, so they are cleared.
$(BASE_PNR)/11_final.gds $(BASE_LEF): MAKEOVERRIDES :=

$(BASE_PNR)/11_final.gds:
	@git cat-file -e $(BASE_RELEASE)^{commit} 2>/dev/null \
	    || { echo "base: release 1.0 ($(BASE_RELEASE)) is not in this clone"; exit 1; }
	rm -rf $(BASE)
	mkdir -p $(BASE)/src
	git archive $(BASE_RELEASE) | tar -x -C $(BASE)/src
	$(MAKE) -C $(BASE)/src gds BUILD=build THREADS=$(BASE_THREADS)

$(BASE_PNR)/11_final.def $(BASE_PNR)/11_final.odb: $(BASE_PNR)/11_final.gds

# Release 1.1 kept this abstract byte for byte
$(BASE_LEF): $(BASE_PNR)/11_final.gds
	$(MAKE) -C $(BASE)/src build/pnr/views/$(TOP).lef BUILD=build THREADS=$(BASE_THREADS)

# ------------------------------------------------------------------
# Abstract against release 1.0
# ------------------------------------------------------------------

# Pins, their order along each edge, layers and size of the hand-off
# abstract against the released one
compare-abstract: $(HANDOFF)/$(TOP).lef $(BASE_LEF)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/compare_abstract.py --reference $(BASE_LEF) --lef $(HANDOFF)/$(TOP).lef \
	    | tee $(CHECKS)/abstract_compare.txt

# ------------------------------------------------------------------
# Pins of release 1.0
# ------------------------------------------------------------------

# The floorplan places every signal pin as release 1.0 did. The list is
# committed, and written again from the base layout only by hand.
frozen-pins: $(BASE_PNR)/11_final.def
	$(PYTHON) scripts/frozen_pins.py --def $< --release "release 1.0 (593b6ab)" --out flow/frozen_pins.tcl
