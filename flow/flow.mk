FLOW_DIR := flow

ifndef run_layout
include tools/layout.mk
endif

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYOUT_DIR ?= $(or $(BUILD),build)/layout
SYNTH_NETLIST ?= build/synth/revelstoke_each.v
FUNC_SDC ?= constraints/func.sdc
LIMITS ?= signoff/revelstoke_each.limits.toml
PICTURE_WIDTH ?= 1000
LAYOUT_STAGES := floorplan scan_swap pins grid place stitch repair

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC)

FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl

# $(call layout_stage,name): run flow/name.tcl and note its time
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(call run_layout,$(FLOW_DIR)/$(1).tcl,$(LAYOUT_DIR)/logs/$(1).log); \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(1).time
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(FUNC_SDC)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pins.odb: $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_order.txt $(LAYOUT_DIR)/2_scan.odb
	$(call layout_stage,pins)

$(LAYOUT_DIR)/4_grid.odb: $(FLOW_DIR)/grid.tcl $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,grid)

$(LAYOUT_DIR)/5_place.odb: $(FLOW_DIR)/place.tcl $(LAYOUT_DIR)/4_grid.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/6_stitch.odb: $(FLOW_DIR)/stitch.tcl $(LAYOUT_DIR)/5_place.odb
	$(call layout_stage,stitch)

$(LAYOUT_DIR)/7_placed.odb: $(FLOW_DIR)/repair.tcl $(LAYOUT_DIR)/6_stitch.odb
	$(call layout_stage,repair)

runs/placed.png: $(FLOW_DIR)/picture.tcl $(LAYOUT_DIR)/7_placed.odb
	@mkdir -p $(dir $@)
	PDK_ROOT=$(PDK_ROOT) PICTURE_DEF=$(LAYOUT_DIR)/7_placed.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(call run_picture,$(FLOW_DIR)/picture.tcl,$(LAYOUT_DIR)/logs/picture.log)

.PHONY: place layout-floorplan layout-place layout-stitch layout-repair layout-picture layout layout-ci \
  layout-times check-floorplan check-placed check-floorplan-bad layout-clean

layout-floorplan: $(LAYOUT_DIR)/4_grid.odb
layout-place: $(LAYOUT_DIR)/5_place.odb
layout-stitch: $(LAYOUT_DIR)/6_stitch.odb
layout-repair: $(LAYOUT_DIR)/7_placed.odb
layout-picture: runs/placed.png
layout: place layout-picture check-placed layout-times

# the placed layout as others read it
place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/7_placed.odb
	cp $(LAYOUT_DIR)/7_placed.def $@

# floorplan rules on the placed and stitched layout
PLACED_DEF ?= $(LAYOUT_DIR)/6_stitch.def
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --limits $(LIMITS) \
  --floorplan $(LAYOUT_DIR)/2_scan.def --placed $(PLACED_DEF) --settings $(FLOW_DIR)/settings.tcl

check-floorplan: $(LAYOUT_DIR)/6_stitch.odb check-floorplan-bad
	$(FLOORPLAN_CHECK)

check-placed: $(LAYOUT_DIR)/7_placed.odb
	$(FLOORPLAN_CHECK) --placed $(LAYOUT_DIR)/7_placed.def

# the same layout against settings that route signals on TopMetal1 must fail
check-floorplan-bad: $(LAYOUT_DIR)/6_stitch.odb
	@if $(FLOORPLAN_CHECK) --settings tests/cases/floorplan_bad/settings.tcl \
	    > $(LAYOUT_DIR)/floorplan_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	@grep "^FAIL signal_layers" $(LAYOUT_DIR)/floorplan_bad.log
	@echo "floorplan check failed the bad case as it should"

layout-ci: check-floorplan layout-times

layout-times:
	@for stage in $(LAYOUT_STAGES); do \
	  if [ -f $(LAYOUT_DIR)/logs/$$stage.time ]; then cat $(LAYOUT_DIR)/logs/$$stage.time; fi; done

layout-clean:
	rm -rf $(LAYOUT_DIR)
