FLOW_DIR := flow

ifndef run_layout
include tools/layout.mk
endif

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYOUT_DIR ?= $(or $(BUILD),build)/layout
SYNTH_NETLIST ?= build/synth/revelstoke_each.v
GRADE_SUFFIX ?=
PERIOD_SDC ?= constraints/period$(GRADE_SUFFIX).sdc
FUNC_SDC ?= $(or $(BUILD),build)/constraints/func$(GRADE_SUFFIX).sdc
LAYOUT_SDC ?= $(FUNC_SDC)
SHIFT_SDC ?= constraints/shift.sdc
LIMITS ?= signoff/revelstoke_each.limits.toml
PICTURE_WIDTH ?= 1000
ROUTED_PICTURE_WIDTH ?= 800
FLOW_SETTINGS ?= $(FLOW_DIR)/settings.tcl
CONFIG_SUFFIX ?=
LAYOUT_STAGES := floorplan scan_swap pins grid place stitch repair cts shift_hold groute droute eco finish
SKEW_LIMIT ?= 0.6
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS='$(FLOW_SETTINGS)' \
  FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC)

# a grade's functional constraints: its period file, then the common ones
$(or $(BUILD),build)/constraints/func%.sdc: constraints/period%.sdc constraints/func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

$(or $(BUILD),build)/constraints/func.sdc: constraints/period.sdc constraints/func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# the routed layout that the checks and the hand-off read: the flow's own, or
# the patched one where a functional change went in as an ECO
ROUTED_DIR ?= $(LAYOUT_DIR)
ROUTED_ENV = LAYOUT_DIR=$(ROUTED_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS='$(FLOW_SETTINGS)' \
  FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_SETTINGS)

# $(call layout_stage,name): run flow/name.tcl and note its time
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(call run_layout,$(FLOW_DIR)/$(1).tcl,$(LAYOUT_DIR)/logs/$(1).log); \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(1).time
endef

# floorplan and pin plans, which the floorplan and pins stages apply
FLOORPLAN_PLAN := $(LAYOUT_DIR)/floorplan_plan.tcl
PINS_PLAN := $(LAYOUT_DIR)/pins_plan.tcl
PLAN_SCRIPTS := $(FLOW_DIR)/tcl_file.py $(FLOW_DIR)/design_data.py $(FLOW_SETTINGS)
PLAN_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
PLAN_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

# $(call run_plan,log): keep a plan script's report, and show it
run_plan = > $(1) 2>&1 || { cat $(1); exit 1; }; cat $(1)

$(FLOORPLAN_PLAN): $(FLOW_DIR)/floorplan.py $(PLAN_SCRIPTS) $(SYNTH_NETLIST)
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: floorplan plan"
	@$(PYTHON) $(FLOW_DIR)/floorplan.py $(addprefix --settings ,$(FLOW_SETTINGS)) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(PLAN_LEF)) $(addprefix --liberty ,$(PLAN_LIBERTY)) --out $@ \
	  $(call run_plan,$(LAYOUT_DIR)/logs/floorplan_plan.log)

$(PINS_PLAN): $(FLOW_DIR)/pins.py $(PLAN_SCRIPTS) $(FLOW_DIR)/pin_order.txt $(SYNTH_NETLIST) $(FLOORPLAN_PLAN)
	@echo "layout: pins plan"
	@$(PYTHON) $(FLOW_DIR)/pins.py $(addprefix --settings ,$(FLOW_SETTINGS)) --pin-order $(FLOW_DIR)/pin_order.txt \
	  --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(PLAN_LEF)) --floorplan $(FLOORPLAN_PLAN) --out $@ \
	  $(call run_plan,$(LAYOUT_DIR)/logs/pins_plan.log)

$(LAYOUT_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_PLAN)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pins.odb: $(FLOW_DIR)/pins.tcl $(PINS_PLAN) $(LAYOUT_DIR)/2_scan.odb
	$(call layout_stage,pins)

$(LAYOUT_DIR)/4_grid.odb: $(FLOW_DIR)/grid.tcl $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,grid)

$(LAYOUT_DIR)/5_place.odb: $(FLOW_DIR)/place.tcl $(LAYOUT_DIR)/4_grid.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/6_stitch.odb: $(FLOW_DIR)/stitch.tcl $(LAYOUT_DIR)/5_place.odb
	$(call layout_stage,stitch)

$(LAYOUT_DIR)/7_placed.odb: $(FLOW_DIR)/repair.tcl $(LAYOUT_DIR)/6_stitch.odb
	$(call layout_stage,repair)

$(LAYOUT_DIR)/8_cts.odb: $(FLOW_DIR)/cts.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/7_placed.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/9_shift.odb: $(FLOW_DIR)/shift_hold.tcl $(SHIFT_SDC) $(LAYOUT_DIR)/8_cts.odb
	$(call layout_stage,shift_hold)

$(LAYOUT_DIR)/10_groute.odb: $(FLOW_DIR)/groute.tcl $(LAYOUT_DIR)/9_shift.odb
	$(call layout_stage,groute)

$(LAYOUT_DIR)/11_route.odb: $(FLOW_DIR)/droute.tcl $(LAYOUT_DIR)/10_groute.odb
	$(call layout_stage,droute)

$(LAYOUT_DIR)/11_eco.odb: $(FLOW_DIR)/eco.tcl $(LAYOUT_DIR)/11_route.odb
	$(call layout_stage,eco)

$(LAYOUT_DIR)/12_final.odb: $(FLOW_DIR)/finish.tcl $(LAYOUT_DIR)/11_eco.odb
	$(call layout_stage,finish)

# the routed layout as sign-off reads it
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/12_final.odb
	cp $(LAYOUT_DIR)/12_final.def $@

# the GDS of a routed layout, from the flow or from the patch of the routed start
%/$(TOP).gds: $(FLOW_DIR)/gds.py %/final.def
	@mkdir -p $*/logs
	klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$(TOP) -rd def_file=$*/final.def \
	  -rd "lef_files=$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)" \
	  -rd "gds_files=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/gds/$(cell).gds)" \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out_file=$@ > $*/logs/gds.log 2>&1 \
	  || { tail -n 30 $*/logs/gds.log; exit 1; }
	@tail -n 1 $*/logs/gds.log

runs/placed$(CONFIG_SUFFIX).png: $(FLOW_DIR)/picture.tcl $(LAYOUT_DIR)/7_placed.odb
	@mkdir -p $(dir $@)
	PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/7_placed.def PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_ROUTES=0 \
	  $(call run_picture,$(FLOW_DIR)/picture.tcl,$(LAYOUT_DIR)/logs/picture.log)

runs/routed$(CONFIG_SUFFIX).png: $(FLOW_DIR)/picture.tcl $(ROUTED_DIR)/final.def
	@mkdir -p $(dir $@)
	PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ROUTED_DIR)/final.def PICTURE=$@ \
	  PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) PICTURE_ROUTES=1 \
	  $(call run_picture,$(FLOW_DIR)/picture.tcl,$(ROUTED_DIR)/logs/routed_picture.log)

.PHONY: place layout-floorplan layout-place layout-stitch layout-repair layout-picture layout layout-ci \
  layout-times check-floorplan check-placed check-floorplan-bad layout-clean cts route final gds \
  routed-picture check-skew check-skew-bad

layout-floorplan: $(LAYOUT_DIR)/4_grid.odb
layout-place: $(LAYOUT_DIR)/5_place.odb
layout-stitch: $(LAYOUT_DIR)/6_stitch.odb
layout-repair: $(LAYOUT_DIR)/7_placed.odb
layout-picture: runs/placed$(CONFIG_SUFFIX).png
layout: place layout-picture check-placed layout-times

# the placed layout as others read it
place: $(LAYOUT_DIR)/placed.def

# the routed layout, with the placed one beside it for the early check
cts: $(LAYOUT_DIR)/8_cts.odb
route: $(LAYOUT_DIR)/11_route.odb
final: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/final.def
gds: final $(LAYOUT_DIR)/$(TOP).gds
routed-picture: runs/routed$(CONFIG_SUFFIX).png

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/7_placed.odb
	cp $(LAYOUT_DIR)/7_placed.def $@

# floorplan rules on the placed and stitched layout
PLACED_DEF ?= $(LAYOUT_DIR)/6_stitch.def
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --limits $(LIMITS) --goals $(CONFIG) \
  --floorplan $(LAYOUT_DIR)/2_scan.def --placed $(PLACED_DEF) $(addprefix --settings ,$(FLOW_SETTINGS))

check-floorplan: $(LAYOUT_DIR)/6_stitch.odb check-floorplan-bad
	$(FLOORPLAN_CHECK)

check-placed: $(LAYOUT_DIR)/7_placed.odb
	$(FLOORPLAN_CHECK) --placed $(LAYOUT_DIR)/7_placed.def

# the same layout against settings that route signals on TopMetal1 with
# another outline must fail: the earlier 3.81:1 outline for release 2.1, and
# release 2.1's outline, over the die area goal, for a derivative
FLOORPLAN_BAD := tests/cases/floorplan_bad$(CONFIG_SUFFIX)/settings.tcl

# failures that the bad case must show, each + standing for a space
ifeq ($(CONFIG_SUFFIX),)
FLOORPLAN_BAD_FAILS := signal_layers core_width die_aspect+of+the+frozen+outline
else
FLOORPLAN_BAD_FAILS := signal_layers core_width goal+die_area_um2+of+the+settings'+outline
endif

define newline


endef

check-floorplan-bad: $(LAYOUT_DIR)/6_stitch.odb
	@if $(FLOORPLAN_CHECK) --settings $(FLOORPLAN_BAD) \
	    > $(LAYOUT_DIR)/floorplan_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	$(foreach fail,$(FLOORPLAN_BAD_FAILS),@grep "^FAIL $(subst +, ,$(fail))" $(LAYOUT_DIR)/floorplan_bad.log$(newline))
	@echo "floorplan check failed the bad case as it should"

layout-ci: check-floorplan layout-times

layout-times:
	@for stage in $(LAYOUT_STAGES); do \
	  if [ -f $(LAYOUT_DIR)/logs/$$stage.time ]; then cat $(LAYOUT_DIR)/logs/$$stage.time; fi; done

layout-clean:
	rm -rf $(LAYOUT_DIR)

# clk_core skew over every sink, sram clock pins included, on the routed layout
SKEW_CHECK = SKEW_CLOCK=clk_core SKEW_PARASITICS=routed SKEW_DB=$(ROUTED_DIR)/12_final.odb

check-skew: $(ROUTED_DIR)/12_final.odb $(FUNC_SDC) check-skew-bad
	$(ROUTED_ENV) $(SKEW_CHECK) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(ROUTED_DIR)/reports/skew$(GRADE_SUFFIX).txt \
	  $(call run_layout,scripts/clock_skew.tcl,$(ROUTED_DIR)/logs/skew$(GRADE_SUFFIX).log)
	@cat $(ROUTED_DIR)/reports/skew$(GRADE_SUFFIX).txt

# the same layout against a limit of 10 ps must fail
check-skew-bad: $(ROUTED_DIR)/12_final.odb $(FUNC_SDC)
	@if $(ROUTED_ENV) $(SKEW_CHECK) SKEW_LIMIT=0.01 SKEW_REPORT=$(ROUTED_DIR)/reports/skew$(GRADE_SUFFIX)_bad.txt \
	    $(call layout_command,scripts/clock_skew.tcl) > $(ROUTED_DIR)/logs/skew$(GRADE_SUFFIX)_bad.log 2>&1; then \
	  echo "skew check passed a limit of 0.01 ns"; exit 1; fi
	@grep "^FAIL" $(ROUTED_DIR)/reports/skew$(GRADE_SUFFIX)_bad.txt
	@echo "skew check failed the bad case as it should"

# hand-off views of the routed block
# A derivative's files are named for its configuration, and its settings'
# view_name gives the scripts the same stem. The cell and module inside keep
# the name $(TOP), which the chip's netlist instantiates.
# The layout's views (GDS, LEF, netlist, parasitics) are shared by the grades
# of a layout; each grade has its own constraints and timing models, in a
# folder of its own below the views for a faster grade.
VIEW_NAME ?= $(or $(CONFIG_NAME),$(TOP))
GRADE_NAME ?= $(VIEW_NAME)
HANDOFF_DIR ?= $(or $(BUILD),build)/handoff
GRADE_DIR := $(HANDOFF_DIR)$(if $(GRADE_SUFFIX),/$(patsubst _%,%,$(GRADE_SUFFIX)))
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC := $(ROUTED_DIR)/func$(GRADE_SUFFIX)_undriven.sdc
TEST_SDC := $(ROUTED_DIR)/test.sdc
TEST_HANDOFF_SDC := $(ROUTED_DIR)/test_undriven.sdc
HANDOFF_ABSTRACT := $(ROUTED_DIR)/abstract.lef
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/$(VIEW_NAME).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(VIEW_NAME)_$(corner).spef)
HANDOFF_CONSTRAINTS := $(foreach mode,func shift test,$(foreach corner,$(HANDOFF_CORNERS),$(GRADE_DIR)/$(mode)_$(corner).sdc))
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_DIR)/$(GRADE_NAME)_$(corner).lib \
  $(GRADE_DIR)/$(GRADE_NAME)_test_$(corner).lib)
HANDOFF_BOUNDS := $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_DIR)/bounds_$(corner).sdc) $(GRADE_DIR)/check_bounds.tcl
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(VIEW_NAME).gds $(HANDOFF_DIR)/$(VIEW_NAME).lef $(HANDOFF_LAYOUT_VIEWS) \
  $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_BOUNDS) $(HANDOFF_DIR)/clock_insertion.rst $(HANDOFF_DIR)/pin_order.txt
HANDOFF_ENV = $(ROUTED_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ABSTRACT=$(HANDOFF_ABSTRACT) \
  HANDOFF_GRADE_DIR=$(GRADE_DIR) HANDOFF_GRADE_NAME=$(GRADE_NAME)
HANDOFF_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/handoff_common.tcl

# $(call check_views,files): fail on a missing or empty file, and remove it so that make builds it again
check_views = @for view in $(1); do \
  if [ ! -s $$view ]; then echo "hand-off view $$view is missing or empty"; rm -f $$view; exit 1; fi; done

# a driving cell on the clock ports would count into every arc of the models
$(HANDOFF_SDC): $(FUNC_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# The test mode holds scan_mode and leaves scan_en free, so that shift,
# capture and the paths from scan_en are all timed at the tester rate. The
# block's shift constraints, which the layout reads, hold scan_en as well.
$(TEST_SDC): $(SHIFT_SDC)
	@mkdir -p $(dir $@)
	awk '/^# the tester holds scan mode and shift enable/ { print "# the tester holds scan mode for the whole test, which bypasses the reset"; \
	    print "# synchronizers, and drives scan_en, so that shift, capture and the scan"; \
	    print "# enables are all timed"; getline; next } \
	  /^set_case_analysis 1 \[get_ports scan_en\]$$/ { next } { print }' $< > $@.tmp
	@[ "$$(grep -c 'set_case_analysis' $@.tmp)" = 1 ] && grep -q 'drives scan_en, so that' $@.tmp \
	  || { echo "the scan_en case analysis of $< was not found"; exit 1; }
	mv $@.tmp $@

$(TEST_HANDOFF_SDC): $(TEST_SDC)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_LAYOUT_VIEWS) &: $(FLOW_DIR)/handoff.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb
	@mkdir -p $(HANDOFF_DIR) $(ROUTED_DIR)/logs
	$(HANDOFF_ENV) $(call run_layout,$(FLOW_DIR)/handoff.tcl,$(ROUTED_DIR)/logs/handoff.log)
	$(call check_views,$(HANDOFF_LAYOUT_VIEWS))

# each corner and mode in a session of its own, so that no other corner's
# delays leak into its model
# the test-mode models carry the margins of flow/model_margins.txt
MODEL_MARGINS := $(FLOW_DIR)/model_margins.txt
RAW_MODEL_DIR := $(ROUTED_DIR)/models$(GRADE_SUFFIX)

$(GRADE_DIR)/$(GRADE_NAME)_test_%.lib: $(FLOW_DIR)/handoff.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(TEST_HANDOFF_SDC) $(HANDOFF_DIR)/$(VIEW_NAME)_%.spef scripts/model_margins.py $(MODEL_MARGINS)
	$(HANDOFF_ENV) HANDOFF_MODE=test HANDOFF_SDC=$(TEST_HANDOFF_SDC) HANDOFF_CORNER=$* HANDOFF_MODEL=$(RAW_MODEL_DIR)/test_$*.lib \
	  $(call run_layout,$(FLOW_DIR)/handoff.tcl,$(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_model_test_$*.log)
	@grep "^handoff: test" $(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_model_test_$*.log
	$(PYTHON) scripts/model_margins.py --model $(RAW_MODEL_DIR)/test_$*.lib --margins $(MODEL_MARGINS) --mode test --out $@
	$(call check_views,$@)

$(GRADE_DIR)/$(GRADE_NAME)_%.lib: $(FLOW_DIR)/handoff.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(HANDOFF_SDC) $(HANDOFF_DIR)/$(VIEW_NAME)_%.spef
	@mkdir -p $(BOUNDED_DIR)
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=$* HANDOFF_BOUNDED=$(BOUNDED_DIR)/bounded_$*.txt \
	  $(call run_layout,$(FLOW_DIR)/handoff.tcl,$(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_$*.log)
	@grep "^handoff: func" $(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_$*.log
	$(call check_views,$@)

$(HANDOFF_DIR)/$(VIEW_NAME).gds: $(ROUTED_DIR)/$(TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@

# constraints of each mode with every budget resolved at one corner
$(GRADE_DIR)/func_%.sdc: $(FLOW_DIR)/handoff_constraints.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(FUNC_SDC) $(HANDOFF_DIR)/$(VIEW_NAME)_%.spef
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_SOURCE=constraints/func.sdc HANDOFF_PERIOD=$(PERIOD_SDC) \
	  $(call run_layout,$(FLOW_DIR)/handoff_constraints.tcl,$(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_func_$*.log)
	$(call check_views,$@)

$(GRADE_DIR)/shift_%.sdc: $(FLOW_DIR)/handoff_constraints.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(SHIFT_SDC) $(HANDOFF_DIR)/$(VIEW_NAME)_%.spef
	$(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_SOURCE=$(SHIFT_SDC) HANDOFF_PERIOD= \
	  $(call run_layout,$(FLOW_DIR)/handoff_constraints.tcl,$(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_shift_$*.log)
	$(call check_views,$@)

$(GRADE_DIR)/test_%.sdc: $(FLOW_DIR)/handoff_constraints.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(TEST_SDC) $(HANDOFF_DIR)/$(VIEW_NAME)_%.spef
	$(HANDOFF_ENV) HANDOFF_MODE=test HANDOFF_CORNER=$* HANDOFF_SOURCE=$(TEST_SDC) HANDOFF_PERIOD= \
	  HANDOFF_SOURCE_NAME="$(SHIFT_SDC) with scan_en free" \
	  $(call run_layout,$(FLOW_DIR)/handoff_constraints.tcl,$(ROUTED_DIR)/logs/handoff$(GRADE_SUFFIX)_test_$*.log)
	$(call check_views,$@)

# clock insertion delays at every corner, for the chip's tree
$(HANDOFF_DIR)/clock_insertion.rst: $(FLOW_DIR)/clock_insertion.tcl $(HANDOFF_COMMON) $(ROUTED_DIR)/12_final.odb \
    $(LAYOUT_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(VIEW_NAME)_$(corner).spef)
	$(HANDOFF_ENV) FLOW_SDC=$(LAYOUT_SDC) $(call run_layout,$(FLOW_DIR)/clock_insertion.tcl,$(ROUTED_DIR)/logs/clock_insertion.log)
	$(call check_views,$@)

$(HANDOFF_DIR)/pin_order.txt: $(FLOW_DIR)/pin_order.txt
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF_VIEWS)
	$(call check_views,$^)
	@echo "hand-off views in $(HANDOFF_DIR)"

# integration notes: supply pins and scan chains of the routed block
SUPPLY_PINS := $(HANDOFF_DIR)/$(VIEW_NAME)_supply_pins.txt
SCAN_LISTING := $(HANDOFF_DIR)/$(VIEW_NAME)_scan.txt
SCAN_BAD_DIR := $(ROUTED_DIR)/scan_bad

handoff: $(SUPPLY_PINS) $(SCAN_LISTING)

$(SUPPLY_PINS): $(FLOW_DIR)/supply_pins.tcl $(FLOW_COMMON) $(ROUTED_DIR)/12_final.odb
	@mkdir -p $(dir $@) $(ROUTED_DIR)/logs
	$(ROUTED_ENV) SUPPLY_PINS=$@ $(call run_layout,$(FLOW_DIR)/supply_pins.tcl,$(ROUTED_DIR)/logs/supply_pins.log)
	$(call check_views,$@)

$(SCAN_LISTING): $(FLOW_DIR)/scan_listing.tcl $(FLOW_COMMON) $(ROUTED_DIR)/12_final.odb $(SCAN_BAD_DIR)/failed.txt
	@mkdir -p $(dir $@) $(ROUTED_DIR)/logs
	$(ROUTED_ENV) SCAN_LISTING=$@ $(call run_layout,$(FLOW_DIR)/scan_listing.tcl,$(ROUTED_DIR)/logs/scan_listing.log)
	$(call check_views,$@)
	@tail -n 1 $(ROUTED_DIR)/logs/scan_listing.log

# the routed DEF with the first scan input taken off its net must fail
$(SCAN_BAD_DIR)/failed.txt: $(FLOW_DIR)/scan_listing.tcl $(FLOW_COMMON) $(ROUTED_DIR)/final.def
	@mkdir -p $(SCAN_BAD_DIR)
	rm -f $@ $(SCAN_BAD_DIR)/listing.txt
	sed -E '0,/\( [^ ]+ SCD \)/s///' $(ROUTED_DIR)/final.def > $(SCAN_BAD_DIR)/final.def
	@if cmp -s $(ROUTED_DIR)/final.def $(SCAN_BAD_DIR)/final.def; then \
	  echo "no scan input found in $(ROUTED_DIR)/final.def"; exit 1; fi
	@if $(ROUTED_ENV) SCAN_DEF=$(SCAN_BAD_DIR)/final.def SCAN_LISTING=$(SCAN_BAD_DIR)/listing.txt \
	    $(call layout_command,$(FLOW_DIR)/scan_listing.tcl) > $(SCAN_BAD_DIR)/listing.log 2>&1; then \
	  echo "scan listing passed a layout with a broken chain"; exit 1; fi
	@if [ -e $(SCAN_BAD_DIR)/listing.txt ]; then echo "scan listing wrote a listing of a broken chain"; exit 1; fi
	grep "^FAIL chain [0-9]*: the net after .* reaches no scan input" $(SCAN_BAD_DIR)/listing.log > $@.tmp
	mv $@.tmp $@
	@echo "scan listing failed the bad case as it should"

check-scan-listing-bad: $(SCAN_BAD_DIR)/failed.txt

# floorplan picture for the README, from the routed layout without its wiring
runs/floorplan$(CONFIG_SUFFIX).png: $(FLOW_DIR)/floorplan_picture.py $(FLOW_SETTINGS) $(ROUTED_DIR)/final.def
	$(PYTHON) $(FLOW_DIR)/floorplan_picture.py --def $(ROUTED_DIR)/final.def $(addprefix --settings ,$(FLOW_SETTINGS)) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach cell,$(SRAM_CELLS),--lef $(KIT_REF)/sg13g2_sram/lef/$(cell).lef) \
	  --width $(PICTURE_WIDTH) --out $@

floorplan-picture: runs/floorplan$(CONFIG_SUFFIX).png

.PHONY: check-scan-listing-bad floorplan-picture

# static drop with the supply pins fed where a chip strap can join them, at
# both ends and at the west end, from each instance's power on the workload in
# the sign-off run
SIGNOFF_RUN_DIR ?= build/signoff/$(TOP)
IR_FEED_REPORT := $(ROUTED_DIR)/reports/ir_feed$(GRADE_SUFFIX).txt

$(IR_FEED_REPORT): $(FLOW_DIR)/ir_feed.tcl $(FLOW_COMMON) $(ROUTED_DIR)/final.def $(SIGNOFF_RUN_DIR)/power/instances.tsv
	@mkdir -p $(dir $@) $(ROUTED_DIR)/logs
	$(ROUTED_ENV) IR_POWER=$(SIGNOFF_RUN_DIR)/power/instances.tsv IR_REPORT=$@ \
	  $(call run_layout,$(FLOW_DIR)/ir_feed.tcl,$(ROUTED_DIR)/logs/ir_feed$(GRADE_SUFFIX).log)
	@cat $@

ir-feed: $(IR_FEED_REPORT)

.PHONY: ir-feed

# the hand-off constraints read back in a fresh timer with the netlist, beside
# the block's own constraints and the sign-off
READBACK_DIR := $(ROUTED_DIR)/readback$(GRADE_SUFFIX)
SIGNOFF_TIMING ?= $(SIGNOFF_RUN_DIR)/timing
READBACK_CORNERS := slow typ fast
READBACK_RESULTS := $(foreach corner,$(READBACK_CORNERS),$(foreach session,netlist_func source_func \
  netlist_shift source_shift netlist_test source_test,$(READBACK_DIR)/$(session)_$(corner).tsv))
READBACK_COMPARE = $(PYTHON) scripts/handoff_compare.py --signoff $(SIGNOFF_TIMING)
readback_corner = $(word 2,$(subst _, ,$(1)))
readback_source = $(if $(filter func_%,$(1)),$(FUNC_SDC),$(if $(filter test_%,$(1)),$(TEST_SDC),$(SHIFT_SDC)))

# $(call readback,view,corner,constraints,result)
readback = @mkdir -p $(dir $(4)); $(ROUTED_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_GRADE_DIR=$(GRADE_DIR) \
  HANDOFF_GRADE_NAME=$(GRADE_NAME) READBACK_VIEW=$(1) READBACK_CORNER=$(2) \
  READBACK_SDC=$(3) READBACK_RESULT=$(4) $(call run_timer,scripts/handoff_readback.tcl,$(basename $(4)).log)

$(READBACK_DIR)/netlist_%.tsv: scripts/handoff_readback.tcl scripts/worst_paths.tcl $(HANDOFF_VIEWS)
	$(call readback,netlist,$(call readback_corner,$*),$(GRADE_DIR)/$*.sdc,$@)

$(READBACK_DIR)/source_%.tsv: scripts/handoff_readback.tcl scripts/worst_paths.tcl $(HANDOFF_VIEWS) $(FUNC_SDC) \
    $(SHIFT_SDC) $(TEST_SDC)
	$(call readback,netlist,$(call readback_corner,$*),$(call readback_source,$*),$@)

check-handoff: $(READBACK_RESULTS) check-handoff-bad check-handoff-pins check-handoff-bounds
	$(READBACK_COMPARE) --readback $(READBACK_DIR) --table $(READBACK_DIR)/readback.rst

# the slow func constraints with the sample budget 50 ps longer must fail
check-handoff-bad: $(READBACK_DIR)/source_func_slow.tsv
	@mkdir -p $(READBACK_DIR)/bad
	awk '!done && /^set_input_delay .* -max .*smp_valid/ { $$5 = sprintf("%.3f", $$5 + 0.05); done = 1 } { print }' \
	  $(GRADE_DIR)/func_slow.sdc > $(READBACK_DIR)/bad/func_slow.sdc
	@! cmp -s $(GRADE_DIR)/func_slow.sdc $(READBACK_DIR)/bad/func_slow.sdc \
	  || { echo "the sample budget was not found in $(GRADE_DIR)/func_slow.sdc"; exit 1; }
	cp $(READBACK_DIR)/source_func_slow.tsv $(READBACK_DIR)/bad
	$(call readback,netlist,slow,$(READBACK_DIR)/bad/func_slow.sdc,$(READBACK_DIR)/bad/netlist_func_slow.tsv)
	@if $(READBACK_COMPARE) --readback $(READBACK_DIR)/bad > $(READBACK_DIR)/bad/compare.log 2>&1; then \
	  cat $(READBACK_DIR)/bad/compare.log; echo "readback passed constraints with a changed sample budget"; exit 1; fi
	@grep "^FAIL func slow samples in max" $(READBACK_DIR)/bad/compare.log
	@echo "readback check failed the bad case as it should"

# Every signal pin, in both modes, at every corner and at both ends of the
# transition range that the integration notes give the chip: the worst slack
# through the timing model, in a wrapper, against the netlist with its SPEF,
# both under the hand-off constraints with the transitions in place of the
# driving cells. The low end is a strong driver with no wire, the high end a
# table point of the models above the transition of a long wire at the slow
# corner. The clock pins stay within the block's clock transition limit.
PINS_DIR := $(ROUTED_DIR)/pins$(GRADE_SUFFIX)
PINS_MODES := func test
PINS_ENDS := low high
PINS_DATA_low := 0.02
PINS_CLOCK_low := 0.02
PINS_DATA_high := 0.64
PINS_CLOCK_high := 0.30
PINS_SESSIONS := $(foreach mode,$(PINS_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach end,$(PINS_ENDS),$(mode)_$(corner)_$(end))))
PINS_RESULTS := $(foreach session,$(PINS_SESSIONS),$(PINS_DIR)/netlist_$(session).tsv $(PINS_DIR)/model_$(session).tsv)
PINS_COMPARE = $(PYTHON) scripts/handoff_pins.py compare --libraries $(GRADE_DIR) --grade $(GRADE_NAME)
pins_word = $(word $(1),$(subst _, ,$(2)))
pins_model = $(GRADE_DIR)/$(GRADE_NAME)_$(if $(filter test,$(1)),test_)$(2).lib

# $(call pins,view,session,result[,model])
pins = mkdir -p $(dir $(3)); $(ROUTED_ENV) HANDOFF_DIR=$(HANDOFF_DIR) PINS_VIEW=$(1) \
  PINS_CORNER=$(call pins_word,2,$(2)) PINS_SDC=$(GRADE_DIR)/$(call pins_word,1,$(2))_$(call pins_word,2,$(2)).sdc \
  PINS_DATA_TRANSITION=$(PINS_DATA_$(call pins_word,3,$(2))) PINS_CLOCK_TRANSITION=$(PINS_CLOCK_$(call pins_word,3,$(2))) \
  PINS_MODEL=$(or $(4),$(call pins_model,$(call pins_word,1,$(2)),$(call pins_word,2,$(2)))) PINS_RESULT=$(3) \
  $(call run_layout,scripts/handoff_pins.tcl,$(basename $(3)).log)

$(PINS_DIR)/netlist_%.tsv: scripts/handoff_pins.tcl scripts/worst_paths.tcl $(HANDOFF_COMMON) $(HANDOFF_VIEWS)
	@$(call pins,netlist,$*,$@)

$(PINS_DIR)/model_%.tsv: scripts/handoff_pins.tcl scripts/worst_paths.tcl $(HANDOFF_COMMON) $(HANDOFF_VIEWS)
	@$(call pins,model,$*,$@)

$(PINS_DIR)/pins.tsv $(PINS_DIR)/summary.rst &: scripts/handoff_pins.py $(PINS_RESULTS)
	$(PINS_COMPARE) --netlist $(PINS_DIR) --model $(PINS_DIR) --table $(PINS_DIR)/pins.tsv \
	  --summary $(PINS_DIR)/summary.rst > $(PINS_DIR)/compare.log || { cat $(PINS_DIR)/compare.log; exit 1; }
	@grep -v "^PESSIMISTIC" $(PINS_DIR)/compare.log

check-handoff-pins: $(PINS_DIR)/pins.tsv check-handoff-pins-release check-handoff-pins-short

# release 3.1's functional models, written by its own scripts on this
# layout, carry arcs on the bounded pins and must fail
PINS_RELEASE := b32bf78
PINS_RELEASE_DIR := $(PINS_DIR)/release_3.1
PINS_RELEASE_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach end,$(PINS_ENDS),func_$(corner)_$(end)))

$(PINS_RELEASE_DIR)/models: $(ROUTED_DIR)/12_final.odb $(HANDOFF_SDC) $(HANDOFF_LAYOUT_VIEWS)
	rm -rf $(PINS_RELEASE_DIR) && mkdir -p $(PINS_RELEASE_DIR)/source $(PINS_RELEASE_DIR)/models
	git archive $(PINS_RELEASE) flow | tar -x -C $(PINS_RELEASE_DIR)/source
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_GRADE_DIR=$(PINS_RELEASE_DIR)/models HANDOFF_CORNER=$$corner \
	    $(call run_layout,$(PINS_RELEASE_DIR)/source/flow/handoff.tcl,$(PINS_RELEASE_DIR)/handoff_$$corner.log); done
	touch $@

check-handoff-pins-release: $(PINS_RELEASE_DIR)/models $(addprefix $(PINS_DIR)/netlist_,$(addsuffix .tsv,$(PINS_RELEASE_SESSIONS)))
	@$(foreach session,$(PINS_RELEASE_SESSIONS),$(call pins,model,$(session),$(PINS_RELEASE_DIR)/model_$(session).tsv,$(PINS_RELEASE_DIR)/models/$(GRADE_NAME)_$(call pins_word,2,$(session)).lib) \
	  || exit 1;)
	@if $(PYTHON) scripts/handoff_pins.py compare --libraries $(PINS_RELEASE_DIR)/models --grade $(GRADE_NAME) \
	    --modes func --netlist $(PINS_DIR) --model $(PINS_RELEASE_DIR) --table $(PINS_RELEASE_DIR)/pins.tsv \
	    --summary $(PINS_RELEASE_DIR)/summary.rst > $(PINS_RELEASE_DIR)/compare.log 2>&1; then \
	  cat $(PINS_RELEASE_DIR)/compare.log; echo "pin comparison passed release 3.1's models"; exit 1; fi
	@grep -m 2 "^FAIL func slow low rst_.* bounded pin has" $(PINS_RELEASE_DIR)/compare.log
	@echo "pin comparison failed release 3.1's models as it should"

# one output arc of the slow functional model 50 ps shorter, on a pin where
# model and netlist agree within 5 ps, must fail and name the pin
PINS_SHORT_DIR := $(PINS_DIR)/short

check-handoff-pins-short: $(PINS_DIR)/pins.tsv
	rm -rf $(PINS_SHORT_DIR) && mkdir -p $(PINS_SHORT_DIR)/models
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call pins_model,func,$(corner))) $(PINS_SHORT_DIR)/models
	$(PYTHON) scripts/handoff_pins.py pick --table $(PINS_DIR)/pins.tsv --mode func --corner slow > $(PINS_SHORT_DIR)/pin.txt
	$(PYTHON) scripts/handoff_pins.py shorten --library $(call pins_model,func,slow) --pin $$(cat $(PINS_SHORT_DIR)/pin.txt) \
	  --out $(PINS_SHORT_DIR)/models/$(GRADE_NAME)_slow.lib
	cp $(PINS_DIR)/model_func_*.tsv $(PINS_SHORT_DIR)
	@$(foreach end,$(PINS_ENDS),$(call pins,model,func_slow_$(end),$(PINS_SHORT_DIR)/model_func_slow_$(end).tsv,$(PINS_SHORT_DIR)/models/$(GRADE_NAME)_slow.lib) || exit 1;)
	@if $(PYTHON) scripts/handoff_pins.py compare --libraries $(PINS_SHORT_DIR)/models --grade $(GRADE_NAME) \
	    --modes func --netlist $(PINS_DIR) --model $(PINS_SHORT_DIR) --table $(PINS_SHORT_DIR)/pins.tsv \
	    --summary $(PINS_SHORT_DIR)/summary.rst > $(PINS_SHORT_DIR)/compare.log 2>&1; then \
	  cat $(PINS_SHORT_DIR)/compare.log; echo "pin comparison passed a model with a shortened arc"; exit 1; fi
	@grep "^FAIL func slow .* $$(cat $(PINS_SHORT_DIR)/pin.txt) max" $(PINS_SHORT_DIR)/compare.log
	@echo "pin comparison failed the shortened arc as it should"

# the bound constraints of each corner, and their script, which must give the
# netlist's slack of every bounded pin at both ends of the transition range
BOUNDED_DIR := $(ROUTED_DIR)/bounded$(GRADE_SUFFIX)
BOUNDS_DIR := $(PINS_DIR)/bounds
bounds_cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
bounds_sram_corner = $(if $(filter fast,$(1)),fast_1p32V_m55C,$(call bounds_cell_corner,$(1)))

.PRECIOUS: $(BOUNDED_DIR)/bounded_%.txt

$(BOUNDED_DIR)/bounded_%.txt: $(GRADE_DIR)/$(GRADE_NAME)_%.lib
	@test -f $@ || { echo "the model session of $< wrote no $@"; exit 1; }

$(GRADE_DIR)/bounds_%.sdc: scripts/handoff_bounds.py $(GRADE_DIR)/func_%.sdc $(BOUNDED_DIR)/bounded_%.txt
	$(PYTHON) scripts/handoff_bounds.py --constraints $(GRADE_DIR)/func_$*.sdc --bounded $(BOUNDED_DIR)/bounded_$*.txt --out $@

$(GRADE_DIR)/check_bounds.tcl: scripts/check_bounds.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(BOUNDS_DIR)/%.tsv: $(HANDOFF_VIEWS) $(PINS_DIR)/pins.tsv
	@mkdir -p $(dir $@)
	corner=$(call pins_word,1,$*); end=$(call pins_word,2,$*); \
	{ echo "set bounds_libraries {$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call bounds_cell_corner,$(call pins_word,1,$*)).lib \
	    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_$(call bounds_sram_corner,$(call pins_word,1,$*)).lib)}"; \
	  echo "set bounds_netlist $(HANDOFF_DIR)/$(VIEW_NAME).v"; \
	  echo "set bounds_spef $(HANDOFF_DIR)/$(VIEW_NAME)_$$corner.spef"; \
	  echo "set bounds_constraints $(GRADE_DIR)/bounds_$$corner.sdc"; \
	  echo "set bounds_copies {block {$$(for pin in $$(cat $(BOUNDED_DIR)/bounded_$$corner.txt); do \
	    printf '%s %s ' $$pin $(PINS_DATA_$(call pins_word,2,$*)); done)}}"; \
	  echo "set bounds_report $@"; } > $(basename $@)_settings.tcl
	BOUNDS_SETTINGS=$(basename $@)_settings.tcl $(call run_layout,$(GRADE_DIR)/check_bounds.tcl,$(basename $@).log)
	@grep "^check_bounds: every bound met" $(basename $@).log

check-handoff-bounds: $(foreach corner,$(HANDOFF_CORNERS),$(foreach end,$(PINS_ENDS),$(BOUNDS_DIR)/$(corner)_$(end).tsv))
	$(PYTHON) scripts/handoff_pins.py bounds --table $(PINS_DIR)/pins.tsv --bounds $(BOUNDS_DIR)

.PHONY: check-handoff-pins check-handoff-pins-release check-handoff-pins-short check-handoff-bounds

# size and checksum of every hand-off view against its last release, release
# 3.2's for the block and for the derivative with both grades, each changed or
# new view with its reason; RELEASE_GDS names that release's
# GDS for a comparison layer by layer
HANDOFF_MANIFEST := runs/handoff_manifest$(CONFIG_SUFFIX).rst
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
HANDOFF_REASONS := scripts/handoff_reasons.txt
MANIFEST_RELEASE := release 3.2
MANIFEST_START := runs/handoff_manifest$(CONFIG_SUFFIX)_3.2.rst
MANIFEST_BAD_DIR := $(ROUTED_DIR)/manifest_bad
MANIFEST_COMMAND = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) \
  --compare $(MANIFEST_START) --release "$(MANIFEST_RELEASE)" $(if $(RELEASE_GDS),--compare-gds $(RELEASE_GDS)) \
  --layer-names $(KIT_LAYERS) --title "Hand-off manifest of $(VIEW_NAME)" \
  --target handoff-manifest$(subst _,-,$(CONFIG_SUFFIX))

$(HANDOFF_MANIFEST): scripts/handoff_manifest.py $(HANDOFF_REASONS) $(MANIFEST_START) $(HANDOFF_VIEWS) \
    $(SUPPLY_PINS) $(SCAN_LISTING) check-handoff-manifest-bad
	$(if $(CONFIG_SUFFIX),$(MAKE) CONFIG_NAME=$(LAYOUT_NAME)_x100 handoff)
	$(MANIFEST_COMMAND) --reasons $(HANDOFF_REASONS) --out $@

# the reasons without the GDS's line must fail and name it
check-handoff-manifest-bad: scripts/handoff_manifest.py $(HANDOFF_REASONS) $(HANDOFF_VIEWS)
	@mkdir -p $(MANIFEST_BAD_DIR)
	grep -v '^\*\.gds	' $(HANDOFF_REASONS) > $(MANIFEST_BAD_DIR)/reasons.txt
	@! cmp -s $(HANDOFF_REASONS) $(MANIFEST_BAD_DIR)/reasons.txt \
	  || { echo "no line for the GDS in $(HANDOFF_REASONS)"; exit 1; }
	@if $(MANIFEST_COMMAND) --reasons $(MANIFEST_BAD_DIR)/reasons.txt --out $(MANIFEST_BAD_DIR)/manifest.rst \
	    > $(MANIFEST_BAD_DIR)/manifest.log 2>&1; then \
	  cat $(MANIFEST_BAD_DIR)/manifest.log; echo "manifest passed a GDS without a reason"; exit 1; fi
	@grep -E "$(VIEW_NAME).gds is (new|changed) against $(MANIFEST_RELEASE)$$" $(MANIFEST_BAD_DIR)/manifest.log
	@echo "manifest failed the bad case as it should"

handoff-manifest: $(HANDOFF_MANIFEST)

.PHONY: handoff-manifest check-handoff-manifest-bad

# spare cells of the routed layout by cluster and clock gate, for the integration notes
# a derivative's listing adds the clock domain, gate distance and reset of each flop
doc/spares$(CONFIG_SUFFIX).rst: scripts/spare_listing.py $(ROUTED_DIR)/final.def
	$(PYTHON) scripts/spare_listing.py --def $(ROUTED_DIR)/final.def --out $@$(if $(CONFIG_SUFFIX), --flops)

spare-listing: doc/spares$(CONFIG_SUFFIX).rst

.PHONY: spare-listing

# nets through the openings of the sram row and the tracks there, before
# placement, placed and routed
$(LAYOUT_DIR)/reports/row_crossings.txt: scripts/row_crossings.py $(FLOORPLAN_PLAN) $(LAYOUT_DIR)/3_pins.odb \
    $(LAYOUT_DIR)/7_placed.odb $(LAYOUT_DIR)/final.def
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/row_crossings.py --plan $(FLOORPLAN_PLAN) --def $(LAYOUT_DIR)/3_pins.def \
	  --def $(LAYOUT_DIR)/7_placed.def --def $(LAYOUT_DIR)/final.def $(addprefix --settings ,$(FLOW_SETTINGS)) \
	  $(addprefix --lef ,$(PLAN_LEF)) --out $@

row-crossings: $(LAYOUT_DIR)/reports/row_crossings.txt

.PHONY: row-crossings
include $(FLOW_DIR)/supply.mk
include $(FLOW_DIR)/revision.mk
