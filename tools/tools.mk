SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(LAYOUT_SDC)
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

PLACED_DB ?= $(BUILD)/layout/7_placed.odb
PLACED_NETLIST ?= $(BUILD)/layout/7_placed.v

.PHONY: synth equivalence equivalence-synth equivalence-placed equivalence-fault equivalence-routed

synth: $(SYNTH_NETLIST)

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl tools/cell_counts.awk $(SYNTH_SDC) design.json $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	PDK_ROOT=$(PDK_ROOT) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(SYNTH_DIR)/cells.txt | tee $(SYNTH_DIR)/counts.txt
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# netlist of the placed and stitched layout, for the equivalence check
$(PLACED_NETLIST): tools/write_netlist.tcl $(PLACED_DB)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$@ $(LAYOUT_TOOL) -no_init -no_splash -exit tools/write_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { tail -n 30 $(@:.v=.log); exit 1; }

# equivalence against the rtl; only a proof (exit 0) passes
equivalence: equivalence-synth equivalence-placed

equivalence-synth: $(SYNTH_NETLIST)
	PDK_ROOT=$(PDK_ROOT) RTL_FILES="$(RTL_FILES)" tools/eqcheck.sh $< $(SYNTH_DIR)/stages $(SYNTH_DIR)/equivalence

equivalence-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	PDK_ROOT=$(PDK_ROOT) RTL_FILES="$(RTL_FILES)" tools/eqcheck.sh $< $(SYNTH_DIR)/stages $(SYNTH_DIR)/equivalence_placed scan

# one nand turned into a nor must be found
equivalence-fault: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/fault
	awk '!done && /^  sg13g2_nand2_1 / { sub("sg13g2_nand2_1", "sg13g2_nor2_1"); done = 1 } { print }' \
	  $< > $(SYNTH_DIR)/fault/$(TOP).v
	@status=0; PDK_ROOT=$(PDK_ROOT) RTL_FILES="$(RTL_FILES)" tools/eqcheck.sh $(SYNTH_DIR)/fault/$(TOP).v $(SYNTH_DIR)/stages \
	  $(SYNTH_DIR)/equivalence_fault > $(SYNTH_DIR)/fault/eqcheck.out 2>&1 || status=$$?; \
	tail -n 3 $(SYNTH_DIR)/fault/eqcheck.out; \
	if [ $$status -ne 1 ]; then echo "equivalence check gave $$status on a changed gate, not 1"; exit 1; fi
	@echo "equivalence check found the changed gate"

# netlist of the routed layout, for the scan-shift check
ROUTED_DB ?= $(or $(ROUTED_DIR),$(BUILD)/layout)/12_final.odb
ROUTED_NETLIST ?= $(or $(ROUTED_DIR),$(BUILD)/layout)/12_final.v

# the routed netlist, the ECO's included, against the rtl
equivalence-routed: $(ROUTED_NETLIST) $(SYNTH_NETLIST)
	PDK_ROOT=$(PDK_ROOT) RTL_FILES="$(RTL_FILES)" tools/eqcheck.sh $< $(SYNTH_DIR)/stages $(SYNTH_DIR)/equivalence_routed scan

$(ROUTED_NETLIST): tools/write_netlist.tcl $(ROUTED_DB)
	LAYOUT_DB=$(ROUTED_DB) LAYOUT_NETLIST=$@ $(LAYOUT_TOOL) -no_init -no_splash -exit tools/write_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { tail -n 30 $(@:.v=.log); exit 1; }
