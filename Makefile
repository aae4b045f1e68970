# revelstoke_each build and checks
SHELL := /bin/bash
TOP := revelstoke_each
THREADS ?= 4

# configuration: the block of release 2.1, or the compact derivative
# (CONFIG_NAME=revelstoke_each_compact), which has its own settings, build
# folder, sign-off run, views, listing and pictures
CONFIG_NAME ?= $(TOP)
CONFIG := signoff/$(CONFIG_NAME).toml
CONFIG_SUFFIX := $(patsubst $(TOP)%,%,$(CONFIG_NAME))
SIGNOFF_RUN_DIR := build/signoff/$(CONFIG_NAME)
ifeq ($(CONFIG_SUFFIX),)
BUILD := build
else
BUILD := build/$(patsubst _%,%,$(CONFIG_SUFFIX))
FLOW_SETTINGS := flow/settings.tcl flow/settings$(CONFIG_SUFFIX).tcl
endif

# the kit's location, for every tool and script that make starts
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: all test ci bench model-test cases signoff early check-final clean area-budget

all: place

# release 2.1's checks and hand-off read the routed layout of its ECO
ifeq ($(CONFIG_SUFFIX),)
ROUTED_DIR := $(BUILD)/eco
endif
LIMITS := signoff/$(CONFIG_NAME).limits.toml

include tools/tools.mk
include flow/flow.mk
include tools/check.mk
include tools/power.mk
ifeq ($(CONFIG_SUFFIX),)
include eco/eco.mk
endif

# reference model and generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench

early: $(BUILD)/layout/placed.def
	signoff run $(CONFIG) --early $(BUILD)/layout/placed.def

# what CI runs on every landing: the bench once, then both configurations
# through placement
test ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)
	$(MAKE) place check-floorplan equivalence early
	$(MAKE) CONFIG_NAME=$(COMPACT) place check-floorplan equivalence early

ifeq ($(CONFIG_SUFFIX),)
# floorplan rules on the final layout, against the floorplan of its start
check-final: $(ROUTED_DIR)/final.def $(RELEASE_2_0_LAYOUT)/final.def
	python3 scripts/check_floorplan.py --limits signoff/$(TOP).limits.toml \
	  --floorplan $(RELEASE_2_0_LAYOUT)/2_scan.def --placed $(ROUTED_DIR)/final.def --settings flow/settings.tcl

# everything from a clean checkout to GDS, release 2.0 and the ECO on it
# included, the whole sign-off, then the own checks
signoff: eco-gds
	signoff run $(CONFIG)
	$(MAKE) check-scan SCAN_NETLIST=$(ROUTED_NETLIST) equivalence-routed
	$(MAKE) check-reset check-chip-time check-clip-count check-discard-count check-link check-mutants check-skew check-final
	$(MAKE) handoff check-handoff ir-feed

# release 2.1's cell area by kind, unit and region, carried into the compact
# floorplan (runs/area_budget.rst)
COMPACT_PLAN := build/compact/layout/floorplan_plan.tcl

$(COMPACT_PLAN):
	$(MAKE) CONFIG_NAME=$(COMPACT) $@

area-budget: scripts/area_budget.py $(ROUTED_DIR)/final.def $(RELEASE_2_0_LAYOUT)/final.def $(COMPACT_PLAN)
	python3 scripts/area_budget.py --def $(ROUTED_DIR)/final.def --stages $(RELEASE_2_0_LAYOUT) \
	  $(addprefix --lef ,$(PLAN_LEF)) --netlist $(RELEASE_2_0_SOURCE)/build/synth/$(TOP).v \
	  --settings flow/settings.tcl --plan $(RELEASE_2_0_LAYOUT)/floorplan_plan.tcl --second-plan $(COMPACT_PLAN) \
	  --signoff-area 822584 --out $(BUILD)/area_budget.rst
else
check-final: $(ROUTED_DIR)/final.def
	$(FLOORPLAN_CHECK) --placed $(ROUTED_DIR)/final.def

# a derivative from the RTL to GDS, its sign-off, then the own checks that
# read its netlists and layout
signoff: gds
	signoff run $(CONFIG)
	$(MAKE) check-scan SCAN_NETLIST=$(ROUTED_NETLIST) equivalence-routed
	$(MAKE) check-reset check-skew check-final
	$(MAKE) handoff check-handoff ir-feed
endif

# the compact derivative: make signoff-compact, handoff-compact and so on
COMPACT := $(TOP)_compact

%-compact:
	$(MAKE) CONFIG_NAME=$(COMPACT) $*

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
