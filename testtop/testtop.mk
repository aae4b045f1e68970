# test top of three copies, built from the hand-off views
TESTTOP_DIR := $(BUILD)/testtop
TESTTOP_INPUTS := $(TESTTOP_DIR)/handoff
TESTTOP_GRADE_VIEWS := $(TESTTOP_INPUTS)/grade$(GRADE_SUFFIX)
TESTTOP_LEF := $(TESTTOP_INPUTS)/$(VIEW_NAME).lef
TESTTOP_PIN_ORDER := $(TESTTOP_INPUTS)/pin_order.txt
TESTTOP_SETTINGS := $(FLOW_SETTINGS) testtop/settings.tcl
TESTTOP_PICTURE := runs/testtop$(CONFIG_SUFFIX).png
TESTTOP_CORNERS := slow typ fast
TESTTOP_MODES := func test
TESTTOP_COMMON := testtop/common.tcl $(FLOW_DIR)/handoff_common.tcl $(FLOW_COMMON)
TESTTOP_ENV = LAYOUT_DIR=$(TESTTOP_DIR) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SETTINGS='$(FLOW_SETTINGS)' TESTTOP_LEF=$(TESTTOP_LEF)

TESTTOP_PLAN_FILES := $(addprefix $(TESTTOP_DIR)/plan/,plan.tcl testtop.v access_plan.tcl testtop_access.v \
  nets.tsv figures.txt)
TESTTOP_PLAN := $(TESTTOP_DIR)/plan/plan.tcl
TESTTOP_NETS := $(TESTTOP_DIR)/plan/nets.tsv
TESTTOP_VIEWS := $(TESTTOP_DIR)/views/testtop.def $(TESTTOP_DIR)/views/testtop.v \
  $(foreach corner,$(TESTTOP_CORNERS),$(TESTTOP_DIR)/views/testtop_$(corner).spef)
testtop_model = $(TESTTOP_GRADE_VIEWS)/$(GRADE_NAME)_$(if $(filter test,$(1)),test_)$(2).lib
TESTTOP_MODELS := $(foreach mode,$(TESTTOP_MODES),$(foreach corner,$(TESTTOP_CORNERS),$(call testtop_model,$(mode),$(corner))))
TESTTOP_LOADS := $(foreach corner,$(TESTTOP_CORNERS),$(TESTTOP_DIR)/reports/loads$(GRADE_SUFFIX)_$(corner).tsv)
TESTTOP_REPORT := $(TESTTOP_DIR)/testtop$(GRADE_SUFFIX).rst
TESTTOP_TIMING := $(TESTTOP_DIR)/timing$(GRADE_SUFFIX)

# The hand-off views are copied in only when they differ, so that make
# neither rebuilds them nor the layout behind them, and a new view still
# reaches every stage that reads it.
$(TESTTOP_INPUTS)/%: testtop-inputs
	@mkdir -p $(dir $@)
	@cmp -s $(HANDOFF_DIR)/$* $@ || { cp $(HANDOFF_DIR)/$* $@ && echo "test top: $(HANDOFF_DIR)/$* taken in"; }

$(TESTTOP_GRADE_VIEWS)/%: testtop-inputs
	@mkdir -p $(dir $@)
	@cmp -s $(GRADE_DIR)/$* $@ || { cp $(GRADE_DIR)/$* $@ && echo "test top: $(GRADE_DIR)/$* taken in"; }

.PHONY: testtop-inputs
.PRECIOUS: $(TESTTOP_INPUTS)/% $(TESTTOP_GRADE_VIEWS)/% $(TESTTOP_TIMING)/constraints/%.sdc
testtop-inputs:

# $(call testtop_stage,name): run testtop/name.tcl and note its time
define testtop_stage
	@mkdir -p $(TESTTOP_DIR)/logs
	@echo "test top: $(1)"
	@start=$$(date +%s); \
	$(TESTTOP_ENV) $(call run_layout,testtop/$(1).tcl,$(TESTTOP_DIR)/logs/$(1).log); \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TESTTOP_DIR)/logs/$(1).time
endef

# die, copies, pins, trunks and nets, from the abstract and the pin order
$(TESTTOP_PLAN_FILES) &: testtop/plan.py testtop/settings.tcl $(PLAN_SCRIPTS) $(TESTTOP_LEF) \
    $(TESTTOP_PIN_ORDER) $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/make_tracks.tcl
	@mkdir -p $(TESTTOP_DIR)/logs
	@echo "test top: plan"
	@$(PYTHON) testtop/plan.py $(addprefix --settings ,$(TESTTOP_SETTINGS)) \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TESTTOP_LEF) --pin-order $(TESTTOP_PIN_ORDER) \
	  --platform-tracks $(PLATFORM_DIR)/make_tracks.tcl --out $(TESTTOP_DIR)/plan \
	  $(call run_plan,$(TESTTOP_DIR)/logs/plan.log)

# the router's access to the pins of one copy, placed and mirrored, before the whole top
$(TESTTOP_DIR)/access.odb $(TESTTOP_DIR)/reports/pin_access.txt &: testtop/access.tcl $(TESTTOP_COMMON) \
    $(TESTTOP_PLAN_FILES) $(TESTTOP_LEF)
	$(call testtop_stage,access)

$(TESTTOP_DIR)/1_floorplan.odb: testtop/floorplan.tcl $(TESTTOP_COMMON) $(TESTTOP_PLAN_FILES) $(TESTTOP_LEF)
	$(call testtop_stage,floorplan)

$(TESTTOP_DIR)/2_pins.odb: testtop/pins.tcl $(TESTTOP_DIR)/1_floorplan.odb
	$(call testtop_stage,pins)

$(TESTTOP_DIR)/3_grid.odb: testtop/grid.tcl $(TESTTOP_DIR)/2_pins.odb
	$(call testtop_stage,grid)

$(TESTTOP_DIR)/4_groute.odb: testtop/groute.tcl $(TESTTOP_DIR)/3_grid.odb
	$(call testtop_stage,groute)

$(TESTTOP_DIR)/5_route.odb: testtop/droute.tcl $(TESTTOP_DIR)/4_groute.odb $(TESTTOP_DIR)/reports/pin_access.txt
	$(call testtop_stage,droute)

$(TESTTOP_VIEWS) &: testtop/views.tcl $(TESTTOP_DIR)/5_route.odb
	$(call testtop_stage,views)
	@for view in $(TESTTOP_VIEWS); do \
	  if [ ! -s $$view ]; then echo "test top view $$view is missing or empty"; rm -f $$view; exit 1; fi; done

# transitions and loads at the copy pins with a grade's models, one timer session a corner
$(TESTTOP_DIR)/reports/loads$(GRADE_SUFFIX)_%.tsv $(TESTTOP_DIR)/reports/limits$(GRADE_SUFFIX)_%.rpt: testtop/loads.tcl \
    $(TESTTOP_COMMON) $(TESTTOP_VIEWS) $(TESTTOP_GRADE_VIEWS)/$(GRADE_NAME)_%.lib $(TESTTOP_TIMING)/constraints/func_%.sdc
	@echo "test top: loads $*"
	@start=$$(date +%s); \
	$(TESTTOP_ENV) TESTTOP_CORNER=$* TESTTOP_GRADE=$(GRADE_SUFFIX) HANDOFF_GRADE_DIR=$(TESTTOP_GRADE_VIEWS) \
	  HANDOFF_GRADE_NAME=$(GRADE_NAME) TESTTOP_SDC=$(TESTTOP_TIMING)/constraints/func_$*.sdc \
	  $(call run_timer,testtop/loads.tcl,$(TESTTOP_DIR)/logs/loads$(GRADE_SUFFIX)_$*.log); \
	echo "loads$(GRADE_SUFFIX)_$* $$(( $$(date +%s) - start )) s" > $(TESTTOP_DIR)/logs/loads$(GRADE_SUFFIX)_$*.time
	@tail -n 1 $(TESTTOP_DIR)/logs/loads$(GRADE_SUFFIX)_$*.log

# top constraints of each mode and corner, from the grade's hand-off constraints
# The drivers follow the pin capacitances of the slow functional model, so
# that both modes and every corner have the same ones.
TESTTOP_DRIVER_MODEL := $(call testtop_model,func,slow)

$(TESTTOP_TIMING)/constraints/%.sdc: testtop/constraints.py testtop/settings.tcl $(FLOW_SETTINGS) $(TESTTOP_NETS) \
    $(TESTTOP_GRADE_VIEWS)/%.sdc $(TESTTOP_DRIVER_MODEL)
	@mkdir -p $(dir $@)
	$(PYTHON) testtop/constraints.py --constraints $(TESTTOP_GRADE_VIEWS)/$*.sdc --nets $(TESTTOP_NETS) \
	  $(addprefix --settings ,$(TESTTOP_SETTINGS)) --model $(TESTTOP_DRIVER_MODEL) --out $@ \
	  --drivers $(basename $@)_drivers.tsv

# The top is timed through the grade's models and flat, on the hand-off
# netlist with each copy's parasitics, in one session a view, mode and corner.
TESTTOP_SESSIONS := $(foreach mode,$(TESTTOP_MODES),$(foreach corner,$(TESTTOP_CORNERS),$(mode)_$(corner)))
TESTTOP_RESULTS := $(foreach view,models flat,$(foreach session,$(TESTTOP_SESSIONS),$(TESTTOP_TIMING)/$(view)_$(session).tsv))

# $(call testtop_timing,view,mode,corner,result[,model])
testtop_timing = @echo "test top: timing $(1) $(2) $(3)"; start=$$(date +%s); \
  $(TESTTOP_ENV) TIMING_VIEW=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_RESULT=$(4) \
  TIMING_SDC=$(TESTTOP_TIMING)/constraints/$(2)_$(3).sdc TIMING_MODEL=$(or $(5),$(call testtop_model,$(2),$(3))) \
  TIMING_NETLIST=$(TESTTOP_INPUTS)/$(VIEW_NAME).v TIMING_SPEF=$(TESTTOP_INPUTS)/$(VIEW_NAME)_$(3).spef \
  $(call run_layout,testtop/timing.tcl,$(basename $(4)).log); \
  echo "timing$(GRADE_SUFFIX)_$(1)_$(2)_$(3) $$(( $$(date +%s) - start )) s" > $(basename $(4)).time

define testtop_session
$(TESTTOP_TIMING)/models_$(1)_$(2).tsv: testtop/timing.tcl scripts/worst_paths.tcl $(TESTTOP_COMMON) $(TESTTOP_VIEWS) \
    $(TESTTOP_PLAN_FILES) $(TESTTOP_TIMING)/constraints/$(1)_$(2).sdc $(call testtop_model,$(1),$(2))
	$$(call testtop_timing,models,$(1),$(2),$$@)

$(TESTTOP_TIMING)/flat_$(1)_$(2).tsv: testtop/timing.tcl scripts/worst_paths.tcl $(TESTTOP_COMMON) $(TESTTOP_VIEWS) \
    $(TESTTOP_PLAN_FILES) $(TESTTOP_TIMING)/constraints/$(1)_$(2).sdc $(TESTTOP_INPUTS)/$(VIEW_NAME).v \
    $(TESTTOP_INPUTS)/$(VIEW_NAME)_$(2).spef
	$$(call testtop_timing,flat,$(1),$(2),$$@)
endef
$(foreach mode,$(TESTTOP_MODES),$(foreach corner,$(TESTTOP_CORNERS),$(eval $(call testtop_session,$(mode),$(corner)))))

TESTTOP_BOUNDS := $(foreach corner,$(TESTTOP_CORNERS),$(TESTTOP_GRADE_VIEWS)/bounds_$(corner).sdc)
TESTTOP_COMPARE := $(PYTHON) testtop/compare.py compare --bounds $(TESTTOP_GRADE_VIEWS)

# The table is written whatever the verdict, which compare.txt holds only
# once every row passes. An input that cannot be read stops both.
$(TESTTOP_TIMING)/compare.tsv $(TESTTOP_TIMING)/summary.rst $(TESTTOP_TIMING)/compare.log &: testtop/compare.py \
    scripts/handoff_pins.py $(TESTTOP_RESULTS) $(TESTTOP_BOUNDS)
	@$(TESTTOP_COMPARE) --results $(TESTTOP_TIMING) --table $(TESTTOP_TIMING)/compare.tsv \
	  --summary $(TESTTOP_TIMING)/summary.rst > $(TESTTOP_TIMING)/compare.log 2>&1; \
	if [ $$? -gt 1 ]; then cat $(TESTTOP_TIMING)/compare.log; rm -f $(TESTTOP_TIMING)/compare.tsv; exit 1; fi
	@grep "^test top timing: " $(TESTTOP_TIMING)/compare.log

$(TESTTOP_TIMING)/compare.txt: $(TESTTOP_TIMING)/compare.tsv
	@grep -q "^test top timing: PASS" $(TESTTOP_TIMING)/compare.log || \
	  { grep "^FAIL\|^test top timing: " $(TESTTOP_TIMING)/compare.log; exit 1; }
	cp $(TESTTOP_TIMING)/compare.log $@

# the pins without an arc in the models, timed on the hand-off netlist once for
# each copy, with the transitions that the flat top gives them
$(TESTTOP_TIMING)/bounds_%.tsv: testtop/compare.py scripts/handoff_pins.py $(TESTTOP_TIMING)/flat_func_%.tsv \
    $(TESTTOP_GRADE_VIEWS)/bounds_%.sdc $(TESTTOP_GRADE_VIEWS)/check_bounds.tcl $(TESTTOP_INPUTS)/$(VIEW_NAME).v \
    $(TESTTOP_INPUTS)/$(VIEW_NAME)_%.spef
	$(PYTHON) testtop/compare.py bounds --transitions $(TESTTOP_TIMING)/flat_func_$*_transitions.tsv \
	  --constraints $(TESTTOP_GRADE_VIEWS)/bounds_$*.sdc --netlist $(TESTTOP_INPUTS)/$(VIEW_NAME).v \
	  --spef $(TESTTOP_INPUTS)/$(VIEW_NAME)_$*.spef --report $@.tmp --out $(basename $@)_settings.tcl \
	  --libraries $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call bounds_cell_corner,$*).lib \
	  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_$(call bounds_sram_corner,$*).lib)
	BOUNDS_SETTINGS=$(basename $@)_settings.tcl $(call run_layout,$(TESTTOP_GRADE_VIEWS)/check_bounds.tcl,$(basename $@).log)
	@grep "^check_bounds: " $(basename $@).log
	@grep -q "^check_bounds: every bound met" $(basename $@).log
	@mv $@.tmp $@

# transitions of every copy pin within the range that the models were checked
# over, and every output within the models' limits
TESTTOP_RANGE := --data $(PINS_DATA_low) $(PINS_DATA_high) --clock $(PINS_CLOCK_low) $(PINS_CLOCK_high)

$(TESTTOP_DIR)/reports/range$(GRADE_SUFFIX).txt: testtop/compare.py scripts/handoff_pins.py $(TESTTOP_LOADS)
	$(PYTHON) testtop/compare.py range --reports $(TESTTOP_DIR)/reports --grade "$(GRADE_SUFFIX)" $(TESTTOP_RANGE) \
	  > $@.tmp 2>&1 || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@

TESTTOP_TIMING_DATA := $(TESTTOP_TIMING)/compare.tsv $(foreach corner,$(TESTTOP_CORNERS),$(TESTTOP_TIMING)/bounds_$(corner).tsv)
TESTTOP_VERDICTS := $(TESTTOP_TIMING)/compare.txt $(TESTTOP_DIR)/reports/range$(GRADE_SUFFIX).txt

$(TESTTOP_PICTURE): PICTURE_TOOL := taskset -c $(LAYOUT_CPUS) $(PICTURE_TOOL)
$(TESTTOP_PICTURE): testtop/picture.tcl $(TESTTOP_DIR)/views/testtop.def
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) TESTTOP_LEF=$(TESTTOP_LEF) PICTURE_DEF=$(TESTTOP_DIR)/views/testtop.def PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(call run_picture,testtop/picture.tcl,$(TESTTOP_DIR)/logs/picture.log)

$(TESTTOP_REPORT): testtop/report.py $(TESTTOP_PLAN_FILES) $(TESTTOP_VIEWS) $(TESTTOP_MODELS) $(TESTTOP_LOADS) \
    $(TESTTOP_TIMING_DATA) $(TESTTOP_DIR)/reports/range$(GRADE_SUFFIX).txt
	$(PYTHON) testtop/report.py --dir $(TESTTOP_DIR) --title "Test top of $(GRADE_NAME)" --grade "$(GRADE_SUFFIX)" \
	  --out $@ --source $(HANDOFF_DIR) --source $(GRADE_DIR) \
	  > $(TESTTOP_DIR)/logs/report.log 2>&1 || { cat $(TESTTOP_DIR)/logs/report.log; exit 1; }
	@cat $@

# bad inputs, each of which a check must fail on
TESTTOP_BAD := $(TESTTOP_DIR)/bad

# a pin of the abstract 5 nm off its track
$(TESTTOP_BAD)/plan/failed.txt: testtop/plan.py testtop/settings.tcl $(PLAN_SCRIPTS) $(TESTTOP_LEF) \
    $(TESTTOP_PIN_ORDER)
	@mkdir -p $(TESTTOP_BAD)/plan
	rm -f $@
	awk '/^  PIN clk_core$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.005; $$4 += 0.005; pin = 0 } { print }' \
	  $(TESTTOP_LEF) > $(TESTTOP_BAD)/plan/off_track.lef
	@! cmp -s $(TESTTOP_LEF) $(TESTTOP_BAD)/plan/off_track.lef || { echo "no clk_core pin in $(TESTTOP_LEF)"; exit 1; }
	@if $(PYTHON) testtop/plan.py $(addprefix --settings ,$(TESTTOP_SETTINGS)) \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TESTTOP_BAD)/plan/off_track.lef \
	    --pin-order $(TESTTOP_PIN_ORDER) --platform-tracks $(PLATFORM_DIR)/make_tracks.tcl \
	    --out $(TESTTOP_BAD)/plan/out > $(TESTTOP_BAD)/plan/plan.log 2>&1; then \
	  echo "the plan passed a pin off its track"; exit 1; fi
	grep "off the tracks, such as u_copy0/clk_core" $(TESTTOP_BAD)/plan/plan.log > $@

# an obstruction of the abstract's own in front of clk_core
$(TESTTOP_BAD)/access/failed.txt: testtop/access_bad.tcl $(TESTTOP_COMMON) $(TESTTOP_DIR)/access.odb
	@mkdir -p $(TESTTOP_BAD)/access
	rm -f $@
	@if $(TESTTOP_ENV) BAD_DIR=$(TESTTOP_BAD)/access $(call layout_command,testtop/access_bad.tcl) \
	    > $(TESTTOP_BAD)/access/access.log 2>&1; then \
	  echo "the pin access check passed a pin shut in"; exit 1; fi
	grep "FAIL.*No access point for u_copy0/clk_core" $(TESTTOP_BAD)/access/pin_access.txt > $@

# the grid without the VSS stubs of the middle copy, and with the abstract's strips closed
$(TESTTOP_BAD)/grid/failed.txt: testtop/grid.tcl testtop/bad_input.tcl $(TESTTOP_COMMON) $(TESTTOP_DIR)/2_pins.odb
	rm -rf $(TESTTOP_BAD)/grid $(TESTTOP_BAD)/closed
	@mkdir -p $(TESTTOP_BAD)/grid/plan $(TESTTOP_BAD)/closed
	grep -v '^  {u_copy1 VSS ' $(TESTTOP_PLAN) > $(TESTTOP_BAD)/grid/plan/plan.tcl
	@! cmp -s $(TESTTOP_PLAN) $(TESTTOP_BAD)/grid/plan/plan.tcl || { echo "no VSS stub of u_copy1 in $(TESTTOP_PLAN)"; exit 1; }
	cp $(TESTTOP_DIR)/2_pins.odb $(TESTTOP_BAD)/grid
	@if $(TESTTOP_ENV) LAYOUT_DIR=$(TESTTOP_BAD)/grid $(call layout_command,testtop/grid.tcl) \
	    > $(TESTTOP_BAD)/grid/grid.log 2>&1; then \
	  echo "the grid check passed a copy without VSS stubs"; exit 1; fi
	cp -r $(TESTTOP_DIR)/plan $(TESTTOP_BAD)/closed
	$(TESTTOP_ENV) BAD_DIR=$(TESTTOP_BAD)/closed BAD_INPUT=closed \
	  $(call run_layout,testtop/bad_input.tcl,$(TESTTOP_BAD)/closed/bad_input.log)
	@if $(TESTTOP_ENV) LAYOUT_DIR=$(TESTTOP_BAD)/closed $(call layout_command,testtop/grid.tcl) \
	    > $(TESTTOP_BAD)/closed/grid.log 2>&1; then \
	  echo "the grid check passed stubs into a closed obstruction"; exit 1; fi
	grep "Unconnected instance u_copy1/VSS" $(TESTTOP_BAD)/grid/grid.log > $@.tmp
	grep "runs into the abstract's obstruction" $(TESTTOP_BAD)/closed/grid.log >> $@.tmp
	mv $@.tmp $@

# a supply shape on a top pin, which no route can clear
$(TESTTOP_BAD)/route/failed.txt: testtop/droute.tcl testtop/bad_input.tcl $(TESTTOP_COMMON) $(TESTTOP_DIR)/4_groute.odb
	rm -rf $(TESTTOP_BAD)/route
	@mkdir -p $(TESTTOP_BAD)/route
	cp -r $(TESTTOP_DIR)/plan $(TESTTOP_BAD)/route
	$(TESTTOP_ENV) BAD_DIR=$(TESTTOP_BAD)/route BAD_INPUT=short \
	  $(call run_layout,testtop/bad_input.tcl,$(TESTTOP_BAD)/route/bad_input.log)
	@if $(TESTTOP_ENV) LAYOUT_DIR=$(TESTTOP_BAD)/route $(call layout_command,testtop/droute.tcl) \
	    > $(TESTTOP_BAD)/route/droute.log 2>&1; then \
	  echo "the route check passed a short"; exit 1; fi
	grep "^detailed route: .* [1-9][0-9]* violations left" $(TESTTOP_BAD)/route/reports/route.txt > $@

# one output arc of the slow functional model 50 ps shorter, on a pin where
# the models and the flat top agree within 5 ps
TESTTOP_SHORT := $(TESTTOP_BAD)/short$(GRADE_SUFFIX)

$(TESTTOP_SHORT)/failed.txt: testtop/compare.py scripts/handoff_pins.py $(TESTTOP_TIMING)/models_func_slow.tsv \
    $(TESTTOP_TIMING)/flat_func_slow.tsv $(TESTTOP_GRADE_VIEWS)/bounds_slow.sdc
	rm -rf $(TESTTOP_SHORT) && mkdir -p $(TESTTOP_SHORT)/models $(TESTTOP_SHORT)/reference
	cp $(TESTTOP_TIMING)/flat_func_slow.tsv $(TESTTOP_TIMING)/models_func_slow.tsv $(TESTTOP_SHORT)/reference
	$(TESTTOP_COMPARE) --results $(TESTTOP_SHORT)/reference --modes func --corners slow \
	  --table $(TESTTOP_SHORT)/reference/compare.tsv --summary $(TESTTOP_SHORT)/reference/summary.rst \
	  > $(TESTTOP_SHORT)/reference/compare.log 2>&1 || { cat $(TESTTOP_SHORT)/reference/compare.log; exit 1; }
	$(PYTHON) testtop/compare.py pick --table $(TESTTOP_SHORT)/reference/compare.tsv > $(TESTTOP_SHORT)/pick.txt
	$(PYTHON) scripts/handoff_pins.py shorten --library $(call testtop_model,func,slow) \
	  --pin $$(cut -d ' ' -f 2 $(TESTTOP_SHORT)/pick.txt) --out $(TESTTOP_SHORT)/models/$(GRADE_NAME)_slow.lib
	cp $(TESTTOP_TIMING)/flat_func_slow.tsv $(TESTTOP_SHORT)
	$(call testtop_timing,models,func,slow,$(TESTTOP_SHORT)/models_func_slow.tsv,$(TESTTOP_SHORT)/models/$(GRADE_NAME)_slow.lib)
	@if $(TESTTOP_COMPARE) --results $(TESTTOP_SHORT) --modes func --corners slow --table $(TESTTOP_SHORT)/compare.tsv \
	    --summary $(TESTTOP_SHORT)/summary.rst > $(TESTTOP_SHORT)/compare.log 2>&1; then \
	  cat $(TESTTOP_SHORT)/compare.log; echo "the timing comparison passed a model with a shortened arc"; exit 1; fi
	grep -F "FAIL func slow port $$(cut -d ' ' -f 1 $(TESTTOP_SHORT)/pick.txt) max: " $(TESTTOP_SHORT)/compare.log > $@

# every top input driven by the weakest buffer, which leaves the clock pins
# at the ends of the channels too slow at the slow corner
TESTTOP_WEAK := $(TESTTOP_BAD)/weak$(GRADE_SUFFIX)

$(TESTTOP_WEAK)/failed.txt: testtop/compare.py scripts/handoff_pins.py testtop/constraints.py testtop/loads.tcl \
    $(TESTTOP_COMMON) $(TESTTOP_VIEWS) $(TESTTOP_NETS) $(TESTTOP_GRADE_VIEWS)/func_slow.sdc \
    $(TESTTOP_GRADE_VIEWS)/$(GRADE_NAME)_slow.lib
	rm -rf $(TESTTOP_WEAK) && mkdir -p $(TESTTOP_WEAK)
	echo 'set input_drivers {straight * 1 sg13g2_buf_1 channel * 1 sg13g2_buf_1}' > $(TESTTOP_WEAK)/settings.tcl
	$(PYTHON) testtop/constraints.py --constraints $(TESTTOP_GRADE_VIEWS)/func_slow.sdc --nets $(TESTTOP_NETS) \
	  $(addprefix --settings ,$(TESTTOP_SETTINGS) $(TESTTOP_WEAK)/settings.tcl) --model $(TESTTOP_DRIVER_MODEL) \
	  --out $(TESTTOP_WEAK)/func_slow.sdc
	$(TESTTOP_ENV) TESTTOP_CORNER=slow TESTTOP_GRADE=$(GRADE_SUFFIX) HANDOFF_GRADE_DIR=$(TESTTOP_GRADE_VIEWS) \
	  HANDOFF_GRADE_NAME=$(GRADE_NAME) TESTTOP_SDC=$(TESTTOP_WEAK)/func_slow.sdc TESTTOP_REPORTS=$(TESTTOP_WEAK) \
	  $(call run_timer,testtop/loads.tcl,$(TESTTOP_WEAK)/loads.log)
	@if $(PYTHON) testtop/compare.py range --reports $(TESTTOP_WEAK) --grade "$(GRADE_SUFFIX)" --corners slow \
	    $(TESTTOP_RANGE) > $(TESTTOP_WEAK)/range.txt 2>&1; then \
	  cat $(TESTTOP_WEAK)/range.txt; echo "the range check passed clock pins behind the weakest buffer"; exit 1; fi
	grep "^FAIL slow u_copy[12]/clk_core: clock transition" $(TESTTOP_WEAK)/range.txt > $@

TESTTOP_BAD_CASES := $(foreach case,plan access grid route,$(TESTTOP_BAD)/$(case)/failed.txt) \
  $(TESTTOP_SHORT)/failed.txt $(TESTTOP_WEAK)/failed.txt

.PHONY: testtop testtop-bad testtop-clean

testtop-bad: $(TESTTOP_BAD_CASES)
	@cat $^
	@echo "test top checks failed the bad cases as they should"

testtop: $(TESTTOP_REPORT) $(TESTTOP_PICTURE) testtop-bad $(TESTTOP_VERDICTS)

testtop-clean:
	rm -rf $(TESTTOP_DIR)
