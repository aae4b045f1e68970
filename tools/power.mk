# power by unit, clock gate, tree level and SRAM access, from a sign-off run and
# the configuration's own workload at its core period
POWER_RUN ?= $(SIGNOFF_RUN_DIR)
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
POWER_LAYOUT ?= $(POWER_RUN)/layout/final.def
POWER_DIR ?= $(BUILD)/power$(GRADE_SUFFIX)
POWER_REGISTERS ?= $(POWER_DIR)/registers.tsv
POWER_SIM = poppy sim --top revelstoke_each_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 --threads 1 --build-threads 4

.PHONY: power-analysis

power-analysis:
	python3 scripts/power_analysis.py watch --config $(CONFIG) --run $(POWER_RUN) --netlist $(POWER_NETLIST) --out $(POWER_DIR)
	workload=$$(cat $(POWER_DIR)/workload.args) || exit 1; \
	PDK_ROOT=$(PDK_ROOT) $(POWER_SIM) --cache $(POWER_DIR)/cache \
	  tb/revelstoke_each_tb.sv $(POWER_DIR)/power_watch.sv $(RTL_FILES) $(SIM_MODELS) $$workload +period_ns=$(CORE_PERIOD) \
	  > $(POWER_DIR)/watch.log 2>&1 || { grep -v warning $(POWER_DIR)/watch.log | tail -n 20; exit 1; }
	python3 scripts/power_analysis.py report --config $(CONFIG) --period-ns $(CORE_PERIOD) --package rtl/each_pkg.sv \
	  --run $(POWER_RUN) --netlist $(POWER_NETLIST) --layout $(POWER_LAYOUT) \
	  --log $(POWER_DIR)/watch.log --out $(POWER_DIR) --registers $(POWER_REGISTERS)
