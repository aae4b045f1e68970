# revelstoke_each build and checks
SHELL := /bin/bash
TOP := revelstoke_each
BUILD := build
CONFIG := signoff/$(TOP).toml
THREADS ?= 4

# the kit's location, for every tool and script that make starts
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: all test ci bench model-test cases signoff early check-final clean

all: place

# checks and hand-off read the routed layout of the release 2.1 ECO
ROUTED_DIR := $(BUILD)/eco

include tools/tools.mk
include flow/flow.mk
include tools/check.mk
include tools/power.mk
include eco/eco.mk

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

# what CI runs on every landing
test ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)
	$(MAKE) place check-floorplan equivalence early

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

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
