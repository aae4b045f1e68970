# release 1.1 as a functional ECO on the routed layout of release 1.0

RELEASE_1_0 := 10d6c961cd2bdf63e7a73b61771ba2e5a1cbdb56
RELEASE_1_1 := afe59bd478d1ad885baf61207d07a26fc6987512
RELEASE_1_0_DIR := $(BUILD)/release_1.0
RELEASE_1_0_SOURCE := $(RELEASE_1_0_DIR)/source
ECO_START := $(RELEASE_1_0_SOURCE)/build/layout/12_final.odb
ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/clip_count.patch
ECO_SOURCES := rtl tb model tests design.json
ECO_LEFS := $(PLAN_LEF)
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = LAYOUT_DIR=$(ECO_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_DIR)/changes.txt

.PHONY: release-1.0 eco eco-source eco-gds

# the release commit's own files and flow, from the repository's history
$(RELEASE_1_0_SOURCE)/Makefile:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || \
	  { echo "release 1.0 ($(RELEASE_1_0)) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_1_0_SOURCE)
	mkdir -p $(RELEASE_1_0_SOURCE)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_SOURCE)

$(ECO_START): $(RELEASE_1_0_SOURCE)/Makefile
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0_SOURCE) gds BUILD=build

release-1.0: $(ECO_START)

# the patch applied to a copy of release 1.0 must give release 1.1's sources,
# and the RTL of this checkout must be release 1.1's, which the ECO layout holds
# $(call eco_source,patch,folder)
eco_source = rm -rf $(2) $(2)_1.1 && mkdir -p $(2) $(2)_1.1 \
  && git archive $(RELEASE_1_0) $(ECO_SOURCES) | tar -x -C $(2) \
  && git archive $(RELEASE_1_1) $(ECO_SOURCES) | tar -x -C $(2)_1.1 \
  && patch -s -p1 -d $(2) < $(1) && for path in $(ECO_SOURCES); do diff -r -q -x __pycache__ $(2)/$$path $(2)_1.1/$$path || exit 1; done

$(ECO_DIR)/source.txt: $(ECO_PATCH) $(RELEASE_1_0_SOURCE)/Makefile $(shell git ls-files rtl) \
    $(ECO_DIR)/source_bad.txt
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || \
	  { echo "release 1.1 ($(RELEASE_1_1)) is not in this checkout's history"; exit 1; }
	$(call eco_source,$(ECO_PATCH),$(ECO_DIR)/source)
	@git diff --quiet $(RELEASE_1_1) -- rtl || \
	  { git diff --stat $(RELEASE_1_1) -- rtl; echo "the RTL differs from release 1.1's, which the ECO layout holds"; exit 1; }
	git diff --stat $(RELEASE_1_0) $(RELEASE_1_1) -- $(ECO_SOURCES) > $@

# the patch with the status word's old payload must fail
$(ECO_DIR)/source_bad.txt: $(ECO_PATCH) $(RELEASE_1_0_SOURCE)/Makefile
	@mkdir -p $(ECO_DIR)
	sed "s/^+\(.*\)5'd3: payload = {1'b0, slot_clipped, slot_discarded};/+\15'd3: payload = {16'd0, slot_discarded};/" \
	  $(ECO_PATCH) > $(ECO_DIR)/bad.patch
	@! cmp -s $(ECO_PATCH) $(ECO_DIR)/bad.patch || { echo "the status payload was not found in $(ECO_PATCH)"; exit 1; }
	@if ($(call eco_source,$(ECO_DIR)/bad.patch,$(ECO_DIR)/source_bad)) > $(ECO_DIR)/source_bad.log 2>&1; then \
	  echo "the source check passed a patch with the old status payload"; exit 1; fi
	grep "each_cmd_report.sv differ" $(ECO_DIR)/source_bad.log > $@
	@echo "the source check failed the bad patch as it should"

eco-source: $(ECO_DIR)/source.txt

# the start layout as a listing, and the patch worked out against it
$(ECO_DIR)/start.txt: eco/listing.tcl $(FLOW_COMMON) $(ECO_START)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) ECO_LISTING=$@ $(call run_layout,eco/listing.tcl,$(ECO_DIR)/logs/listing.log)

$(ECO_DIR)/changes.txt: eco/patch_netlist.py eco/netlist.py $(FLOW_DIR)/design_data.py $(FLOW_DIR)/settings.tcl $(ECO_DIR)/start.txt \
    $(SYNTH_NETLIST) $(ECO_DIR)/source.txt
	$(PYTHON) eco/patch_netlist.py --start $(ECO_DIR)/start.txt --netlist $(SYNTH_NETLIST) \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(ECO_LIBERTY) --settings $(FLOW_DIR)/settings.tcl \
	  --changes $@.tmp --report $(ECO_DIR)/patch.txt
	mv $@.tmp $@

# the patch placed in free sites and its nets routed, then repaired in both modes
$(ECO_DIR)/eco_routed.odb: eco/apply.tcl $(FLOW_COMMON) $(ECO_DIR)/changes.txt
	$(ECO_ENV) $(call run_layout,eco/apply.tcl,$(ECO_DIR)/logs/apply.log)

$(ECO_DIR)/eco_func.odb: eco/repair.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ECO_DIR)/eco_routed.odb
	$(ECO_ENV) ECO_REPAIR_MODE=func ECO_REPAIR_IN=$(ECO_DIR)/eco_routed.odb ECO_REPAIR_OUT=$@ \
	  $(call run_layout,eco/repair.tcl,$(ECO_DIR)/logs/repair_func.log)

$(ECO_DIR)/11_eco.odb: eco/repair.tcl $(FLOW_COMMON) $(SHIFT_SDC) $(ECO_DIR)/eco_func.odb
	$(ECO_ENV) ECO_REPAIR_MODE=shift ECO_REPAIR_IN=$(ECO_DIR)/eco_func.odb ECO_REPAIR_OUT=$@ \
	  $(call run_layout,eco/repair.tcl,$(ECO_DIR)/logs/repair_shift.log)

# fill and the final views as the flow makes them
$(ECO_DIR)/12_final.odb: $(FLOW_DIR)/finish.tcl $(ECO_DIR)/11_eco.odb
	$(ECO_ENV) $(call run_layout,$(FLOW_DIR)/finish.tcl,$(ECO_DIR)/logs/finish.log)

$(ECO_DIR)/final.def: $(ECO_DIR)/12_final.odb
	cp $(ECO_DIR)/12_final.def $@

eco: $(ECO_DIR)/final.def
eco-gds: eco $(ECO_DIR)/$(TOP).gds

# the patch from the sources of release 1.0 to those of release 1.1
eco-patch:
	{ echo "Release 1.1 sources against release 1.0 ($(RELEASE_1_0)), written by make eco-patch"; \
	  git diff --no-color $(RELEASE_1_0) $(RELEASE_1_1) -- $(ECO_SOURCES); } > $(ECO_PATCH)

.PHONY: eco-patch
