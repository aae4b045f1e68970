# release 2.1 as a metal-only ECO on the routed layout of release 2.0

RELEASE_2_0 := f9fb761ccb6812804e6d1522d76f4ba645a87015
RELEASE_2_0_DIR := $(BUILD)/release_2.0
RELEASE_2_0_SOURCE := $(RELEASE_2_0_DIR)/source
RELEASE_2_0_LAYOUT := $(RELEASE_2_0_SOURCE)/build/layout
ECO_START := $(RELEASE_2_0_LAYOUT)/12_final.odb
ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/symmetric_range.patch
ECO_SOURCES := rtl tb model tests design.json
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = LAYOUT_DIR=$(ECO_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_DIR)/changes.txt

.PHONY: release-2.0 eco eco-source eco-gds eco-patch

# the release commit's own files and flow, from the repository's history
$(RELEASE_2_0_SOURCE)/Makefile:
	@git cat-file -e $(RELEASE_2_0)^{commit} 2>/dev/null || \
	  { echo "release 2.0 ($(RELEASE_2_0)) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_2_0_SOURCE)
	mkdir -p $(RELEASE_2_0_SOURCE)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_SOURCE)

$(ECO_START) $(RELEASE_2_0_LAYOUT)/final.def $(RELEASE_2_0_LAYOUT)/2_scan.def $(RELEASE_2_0_LAYOUT)/$(TOP).gds: $(RELEASE_2_0_SOURCE)/Makefile
	MAKEFLAGS= $(MAKE) -C $(RELEASE_2_0_SOURCE) gds BUILD=build

release-2.0: $(ECO_START)

# The patch applied to a copy of release 2.0 must give release 2.1's sources:
# this checkout's RTL and bench, which its synthesis and sign-off read, and
# release 2.1's own model, cases and design description, which later
# releases extend (the faster grade's case, model timing and period file).
# The floorplan check's bad cases are inputs of the layout checks, and a later
# configuration adds its own, so they are left out of the comparison.
RELEASE_2_1 := 351ed1c049d0757e31aeab700e6dd7f40e932649
ECO_DESIGN_SOURCES := rtl tb
ECO_RELEASE_SOURCES := $(filter-out $(ECO_DESIGN_SOURCES),$(ECO_SOURCES))

# $(call eco_source,patch,folder)
eco_source = rm -rf $(2) $(2)_2.1 && mkdir -p $(2) $(2)_2.1 && git archive $(RELEASE_2_0) $(ECO_SOURCES) | tar -x -C $(2) \
  && git archive $(RELEASE_2_1) $(ECO_RELEASE_SOURCES) | tar -x -C $(2)_2.1 \
  && patch -s -p1 -d $(2) < $(1) && for path in $(ECO_DESIGN_SOURCES); do \
  diff -r -q -x __pycache__ $(2)/$$path $$path || exit 1; done \
  && for path in $(ECO_RELEASE_SOURCES); do \
  diff -r -q -x __pycache__ -x 'floorplan_bad*' $(2)/$$path $(2)_2.1/$$path || exit 1; done

$(ECO_DIR)/source.txt: $(ECO_PATCH) $(RELEASE_2_0_SOURCE)/Makefile $(shell git ls-files $(ECO_DESIGN_SOURCES)) \
    $(ECO_DIR)/source_bad.txt
	$(call eco_source,$(ECO_PATCH),$(ECO_DIR)/source)
	git diff --stat $(RELEASE_2_0) -- $(ECO_SOURCES) > $@

# the patch without the symmetric lower bound must fail
$(ECO_DIR)/source_bad.txt: $(ECO_PATCH) $(RELEASE_2_0_SOURCE)/Makefile
	@mkdir -p $(ECO_DIR)
	sed "s/^+\(.*\)assign lowest = symmetric ? -39'sd127 : -39'sd128;/+\1assign lowest = -39'sd128;/" \
	  $(ECO_PATCH) > $(ECO_DIR)/bad.patch
	@! cmp -s $(ECO_PATCH) $(ECO_DIR)/bad.patch || { echo "the lower bound was not found in $(ECO_PATCH)"; exit 1; }
	@if ($(call eco_source,$(ECO_DIR)/bad.patch,$(ECO_DIR)/source_bad)) > $(ECO_DIR)/source_bad.log 2>&1; then \
	  echo "the source check passed a patch without the symmetric bound"; exit 1; fi
	grep "each_finger_combine.sv differ" $(ECO_DIR)/source_bad.log > $@
	@echo "the source check failed the bad patch as it should"

eco-source: $(ECO_DIR)/source.txt

# the patch from the sources of release 2.0 to this checkout's, written again
# after a change to them
eco-patch:
	{ echo "Release 2.1 sources against release 2.0 ($(RELEASE_2_0)), written by make eco-patch"; \
	  git diff --no-color $(RELEASE_2_0) -- $(ECO_SOURCES); } > $(ECO_PATCH)

# the start layout as a listing, and the patch mapped onto its spare cells
$(ECO_DIR)/start.txt: eco/listing.tcl $(FLOW_COMMON) $(ECO_START)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) ECO_LISTING=$@ $(call run_layout,eco/listing.tcl,$(ECO_DIR)/logs/listing.log)

ECO_PATCH_SCRIPT = $(PYTHON) eco/spare_eco.py --start $(ECO_DIR)/start.txt --netlist $(SYNTH_NETLIST) \
  $(foreach lef,$(PLAN_LEF),--lef $(lef)) --liberty $(ECO_LIBERTY)

$(ECO_DIR)/changes.txt: eco/spare_eco.py eco/netlist.py $(FLOW_DIR)/design_data.py $(ECO_DIR)/start.txt \
    $(SYNTH_NETLIST) $(ECO_DIR)/source.txt $(ECO_DIR)/patch_bad.txt
	$(ECO_PATCH_SCRIPT) --changes $@.tmp --report $(ECO_DIR)/patch.txt
	mv $@.tmp $@

# a patch whose count misses the exact lower bound must fail the comparison
$(ECO_DIR)/patch_bad.txt: eco/spare_eco.py eco/netlist.py $(ECO_DIR)/start.txt $(SYNTH_NETLIST)
	@if $(ECO_PATCH_SCRIPT) --bad --changes $(ECO_DIR)/changes_bad.txt --report $@.tmp > $(ECO_DIR)/patch_bad.log 2>&1; then \
	  echo "the patch check passed a patch that misses the count at -128"; exit 1; fi
	grep "patterns at the lower bound: [1-9]" $@.tmp
	mv $@.tmp $@
	@echo "the patch check failed the bad patch as it should"

# the connections made and the touched nets routed again
$(ECO_DIR)/12_final.odb: eco/apply.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ECO_DIR)/changes.txt $(ECO_START)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) $(call run_layout,eco/apply.tcl,$(ECO_DIR)/logs/apply.log)

$(ECO_DIR)/final.def: $(ECO_DIR)/12_final.odb
	cp $(ECO_DIR)/12_final.def $@

eco: $(ECO_DIR)/final.def
eco-gds: eco $(ECO_DIR)/$(TOP).gds

# the patch's nets and paths at each corner, for the run record
ECO_REPORTS := $(foreach corner,slow typ fast,$(ECO_DIR)/reports/eco_nets_$(corner).txt)

$(ECO_DIR)/reports/eco_nets_%.txt: eco/report.tcl $(FLOW_COMMON) $(ECO_DIR)/12_final.odb
	$(ECO_ENV) ECO_CORNER=$* $(call run_layout,eco/report.tcl,$(ECO_DIR)/logs/report_$*.log)

eco-report: $(ECO_REPORTS)

.PHONY: eco-report

# picture of the patch's wires and spare cells over the finger area
runs/eco_spares.png: eco/picture.py $(FLOW_DIR)/design_data.py $(ECO_DIR)/final.def
	$(PYTHON) eco/picture.py --def $(ECO_DIR)/final.def $(foreach lef,$(PLAN_LEF),--lef $(lef)) \
	  --nets $(ECO_DIR)/eco_nets.txt --area 950,0,2450,620 --out $@

eco-picture: runs/eco_spares.png

.PHONY: eco-picture
