PDK_ROOT ?= /opt/pdk
CHECK_DIR ?= $(BUILD)/check
SCAN_NETLIST ?= $(PLACED_NETLIST)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BAD_RTL := $(CHECK_DIR)/reset_bad_rtl
CHIP_TIME_BAD_RTL := $(CHECK_DIR)/chip_time_bad_rtl

.PHONY: check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist check-reset-bad
.PHONY: check-chip-time check-chip-time-bad

# shift a pattern through all eight chains of a stitched netlist
check-scan: $(SCAN_NETLIST) check-scan-bad
	PDK_ROOT=$(PDK_ROOT) tools/scan_shift.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan

# the same netlist with scan_in[0] and scan_in[1] swapped must fail
check-scan-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)
	sed 's/scan_in\[0\]/scan_in_swapped/g; s/scan_in\[1\]/scan_in[0]/g; s/scan_in_swapped/scan_in[1]/g' \
	  $(SCAN_NETLIST) > $(CHECK_DIR)/scan_bad.v
	@if PDK_ROOT=$(PDK_ROOT) tools/scan_shift.sh $(CHECK_DIR)/scan_bad.v $(CHECK_DIR)/scan_bad \
	    > $(CHECK_DIR)/scan_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/scan_bad.log; echo "scan shift passed a netlist with swapped scan inputs"; exit 1; fi
	@grep "repeats scan_in" $(CHECK_DIR)/scan_bad.log
	@echo "scan shift failed the bad case as it should"

# no unknown control output after both resets, on the rtl and the netlist
check-reset: check-reset-bad check-reset-rtl check-reset-netlist

check-reset-rtl:
	PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh $(CHECK_DIR)/reset_rtl $(RTL_FILES)

check-reset-netlist: $(RESET_NETLIST)
	PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh $(CHECK_DIR)/reset_netlist $(RESET_NETLIST)

# a copy of the rtl whose rpt_valid keeps its value in reset must fail
check-reset-bad:
	rm -rf $(RESET_BAD_RTL)
	mkdir -p $(RESET_BAD_RTL)
	cp $(RTL_FILES) $(RESET_BAD_RTL)
	sed -i "s/rpt_valid <= 1'b0;/rpt_valid <= rpt_valid;/" $(RESET_BAD_RTL)/each_link.sv
	@grep -q "rpt_valid <= rpt_valid;" $(RESET_BAD_RTL)/each_link.sv \
	  || { echo "the reset of rpt_valid was not found in each_link.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh $(CHECK_DIR)/reset_bad \
	    $(addprefix $(RESET_BAD_RTL)/,$(notdir $(RTL_FILES))) > $(CHECK_DIR)/reset_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/reset_bad.log; echo "reset check passed an rtl without the reset of rpt_valid"; exit 1; fi
	@grep -m 2 "unknown.* rpt_valid" $(CHECK_DIR)/reset_bad.log
	@echo "reset check failed the bad case as it should"

# attempts 2^31 chips after the first valid chip and after D, and a time load
# in the middle of a word, with the chip counter moved inside the rtl
check-chip-time: check-chip-time-bad
	PDK_ROOT=$(PDK_ROOT) tools/chip_time.sh $(CHECK_DIR)/chip_time $(RTL_FILES)

# a copy of the rtl whose expiry test keeps F once the ring is full must fail
check-chip-time-bad:
	rm -rf $(CHIP_TIME_BAD_RTL)
	mkdir -p $(CHIP_TIME_BAD_RTL)
	cp $(RTL_FILES) $(CHIP_TIME_BAD_RTL)
	sed -i "s/(before_first\[31\] \&\& !ring_full)/before_first[31]/" $(CHIP_TIME_BAD_RTL)/each_search.sv
	@grep -q "assign late = before_first\[31\] ||" $(CHIP_TIME_BAD_RTL)/each_search.sv \
	  || { echo "the ring-full term of the expiry test was not found in each_search.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) tools/chip_time.sh $(CHECK_DIR)/chip_time_bad \
	    $(addprefix $(CHIP_TIME_BAD_RTL)/,$(notdir $(RTL_FILES))) > $(CHECK_DIR)/chip_time_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/chip_time_bad.log; echo "chip time check passed an rtl that expires attempts 2^31 chips after F"; exit 1; fi
	@grep -m 1 "attempt 81: report opcode 3" $(CHECK_DIR)/chip_time_bad.log
	@echo "chip time check failed the bad case as it should"
