# revelstoke_each build and checks
SHELL := /bin/bash
TOP := revelstoke_each
THREADS ?= 4

# configuration: the block of release 2.1, or the compact derivative
# (CONFIG_NAME=revelstoke_each_compact), which has its own settings, build
# folder, sign-off run, views, listing and pictures
CONFIG_NAME ?= $(TOP)
CONFIG := signoff/$(CONFIG_NAME).toml
SIGNOFF_RUN_DIR := build/signoff/$(CONFIG_NAME)

# grade: the derivative's faster grade (CONFIG_NAME ending in _x100) has its
# own period, design description, sign-off run, checks, constraints and timing
# views, and reaches the derivative's build folder, settings and layout
GRADE_SUFFIX := $(if $(filter %_x100,$(CONFIG_NAME)),_x100)
LAYOUT_NAME := $(patsubst %$(GRADE_SUFFIX),%,$(CONFIG_NAME))
CONFIG_SUFFIX := $(patsubst $(TOP)%,%,$(LAYOUT_NAME))
PERIOD_SDC := constraints/period$(GRADE_SUFFIX).sdc
CORE_PERIOD := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(PERIOD_SDC))
ifeq ($(CORE_PERIOD),)
$(error no core period in $(PERIOD_SDC))
endif
DESIGN_JSON := design$(GRADE_SUFFIX).json
ifeq ($(CONFIG_SUFFIX),)
BUILD := build
else
BUILD := build/$(patsubst _%,%,$(CONFIG_SUFFIX))
FLOW_SETTINGS := flow/settings.tcl flow/settings$(CONFIG_SUFFIX).tcl
endif
CHECK_DIR := $(BUILD)/check$(GRADE_SUFFIX)

# The synthesis and the layout are built against one grade's functional
# constraints. Release 3.0's layout, built at 117.96 MHz, serves both grades
# of the derivative, so its layout keeps that grade's.
LAYOUT_SDC := $(BUILD)/constraints/func.sdc
VIEW_NAME := $(LAYOUT_NAME)
GRADE_NAME := $(CONFIG_NAME)

# the kit's location, for every tool and script that make starts
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: all test ci bench model-test cases signoff early check-final clean
.PHONY: check-cases compare-cases check-cases-bad check-grade-design

all: place

LIMITS := signoff/$(CONFIG_NAME).limits.toml

include tools/tools.mk
include flow/flow.mk
include testtop/testtop.mk
include tools/check.mk
include tools/power.mk

# reference model and generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

# every case written again into the build folder must equal its committed
# folder byte for byte; a copy with one changed line must fail
CASES_DIR ?= tests/cases
CASES_BUILD := build/cases

check-cases: check-cases-bad
	$(MAKE) --no-print-directory compare-cases CASES_DIR=tests/cases

compare-cases: $(CASES_BUILD)/written
	@for case in $$(ls $(CASES_BUILD)/cases); do \
	  diff -r -q $(CASES_DIR)/$$case $(CASES_BUILD)/cases/$$case || { echo "case $$case differs from $(CASES_DIR)"; exit 1; }; \
	done
	@echo "$$(ls $(CASES_BUILD)/cases | wc -l) cases written again, each equal to $(CASES_DIR)"

$(CASES_BUILD)/written: model/gen_cases.py model/each_model.py rtl/each_pkg.sv
	rm -rf $(CASES_BUILD)
	@mkdir -p $(CASES_BUILD)
	python3 model/gen_cases.py --out $(CASES_BUILD)/cases > $(CASES_BUILD)/gen_cases.log
	touch $@

check-cases-bad: $(CASES_BUILD)/written
	rm -rf $(CASES_BUILD)/bad
	cp -r tests/cases $(CASES_BUILD)/bad
	sed -i 's/^instant_cycles = 50$$/instant_cycles = 48/' $(CASES_BUILD)/bad/workload_x100/case.txt
	@! cmp -s tests/cases/workload_x100/case.txt $(CASES_BUILD)/bad/workload_x100/case.txt \
	  || { echo "no instant spacing found in tests/cases/workload_x100/case.txt"; exit 1; }
	@if $(MAKE) --no-print-directory compare-cases CASES_DIR=$(CASES_BUILD)/bad > $(CASES_BUILD)/bad.log 2>&1; then \
	  cat $(CASES_BUILD)/bad.log; echo "case comparison passed a changed case"; exit 1; fi
	@grep "case workload_x100 differs" $(CASES_BUILD)/bad.log
	@echo "case comparison failed the bad case as it should"

# the faster grade's design description, as scripts/grade_design.py writes it
GRADE_DESIGN = python3 scripts/grade_design.py --period 8.138 --workload workload_x100 --drop inserted_chip \
  --period-sdc constraints/period_x100.sdc

design_x100.json: scripts/grade_design.py design.json constraints/period_x100.sdc
	$(GRADE_DESIGN) --out $@

check-grade-design:
	@mkdir -p build/check
	sed 's/"period_ns": 8.138/"period_ns": 8.477/' design_x100.json > build/check/design_x100_bad.json
	@if $(GRADE_DESIGN) --out build/check/design_x100_bad.json --check; then \
	  echo "grade check passed a design description at the wrong period"; exit 1; fi
	@echo "grade check failed the bad case as it should"
	$(GRADE_DESIGN) --out design_x100.json --check

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench

early: $(BUILD)/layout/placed.def
	signoff run $(CONFIG) --early $(BUILD)/layout/placed.def

# what CI runs on every landing: the bench once, then both layouts through
# placement, and the derivative's faster grade on the derivative's placement
test ci: model-test check-cases check-grade-design
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)
	signoff run signoff/$(COMPACT)_x100.toml --only lock,design,bench --out $(BUILD)/signoff/ci_x100 -j $(THREADS)
	$(MAKE) place check-floorplan equivalence early
	$(MAKE) CONFIG_NAME=$(COMPACT) place check-floorplan equivalence early
	$(MAKE) CONFIG_NAME=$(COMPACT)_x100 early

# floorplan rules on the final layout
check-final: $(ROUTED_DIR)/final.def
	$(FLOORPLAN_CHECK) --placed $(ROUTED_DIR)/final.def

# everything from a clean checkout to GDS, the sign-off, then the own checks
# that read the netlists and layout, at each grade of a derivative
ifeq ($(CONFIG_SUFFIX),)
signoff: gds
	signoff run $(CONFIG)
	$(MAKE) check-scan SCAN_NETLIST=$(ROUTED_NETLIST) equivalence-routed
	$(MAKE) check-reset check-chip-time check-clip-count check-discard-count check-link check-link-ports check-mutants check-skew check-final
	$(MAKE) handoff check-handoff check-supply-strips ir-feed testtop
else
signoff: gds
	signoff run $(CONFIG)
	$(MAKE) check-scan SCAN_NETLIST=$(ROUTED_NETLIST) equivalence-routed
	$(MAKE) check-reset check-chip-time check-link check-link-ports check-skew check-final
	$(MAKE) handoff check-handoff check-supply-strips ir-feed testtop
ifeq ($(GRADE_SUFFIX),)
	$(MAKE) CONFIG_NAME=$(CONFIG_NAME)_x100 signoff
endif
endif

# the compact derivative: make signoff-compact, handoff-compact and so on
COMPACT := $(TOP)_compact

%-compact:
	$(MAKE) CONFIG_NAME=$(COMPACT) $*

# its faster grade at 122.88 MHz: make handoff-x100, check-link-x100 and so on
%-x100:
	$(MAKE) CONFIG_NAME=$(COMPACT)_x100 $*

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
