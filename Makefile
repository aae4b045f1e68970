# revelstoke_each build and checks
SHELL := /bin/bash
TOP := revelstoke_each
BUILD := build
CONFIG := signoff/$(TOP).toml
THREADS ?= 8

.PHONY: all test ci bench model-test cases signoff early clean

all: place

include tools/tools.mk
include flow/flow.mk
include tools/check.mk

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
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) place check-floorplan equivalence early

# everything from a clean checkout, then the whole sign-off
signoff: place
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
