PDK_ROOT ?= /opt/pdk
CHECK_DIR ?= $(BUILD)/check
SCAN_NETLIST ?= $(PLACED_NETLIST)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BAD_RTL := $(CHECK_DIR)/reset_bad_rtl
CHIP_TIME_BAD_RTL := $(CHECK_DIR)/chip_time_bad_rtl
CLIP_COUNT_BAD_RTL := $(CHECK_DIR)/clip_count_bad_rtl
DISCARD_COUNT_BAD_RTL := $(CHECK_DIR)/discard_count_bad_rtl
LINK_BAD_RTL := $(CHECK_DIR)/link_bad_rtl
LINK_SKEW_RTL := $(CHECK_DIR)/link_skew_rtl
LINK_PORTS_BAD_RTL := $(CHECK_DIR)/link_ports_bad_rtl
LINK_RELEASE_COMMIT := fccf504
LINK_RELEASE_FILES := rtl/each_async_fifo.sv rtl/each_link_flush.sv rtl/each_link.sv
LINK_RELEASE_DIR := $(CHECK_DIR)/link_release_rtl
LINK_RELEASE_RTL := $(filter-out $(LINK_RELEASE_FILES),$(RTL_FILES)) $(addprefix $(LINK_RELEASE_DIR)/,$(notdir $(LINK_RELEASE_FILES)))
LINK_RELEASE_SKEW_RTL := $(CHECK_DIR)/link_release_skew_rtl
LINK_RELEASE40_COMMIT := 523fcae
LINK_RELEASE40_DIR := $(CHECK_DIR)/link_release40_rtl
LINK_RELEASE40_RTL := $(filter-out $(LINK_RELEASE_FILES),$(RTL_FILES)) $(addprefix $(LINK_RELEASE40_DIR)/,$(notdir $(LINK_RELEASE_FILES)))
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHIP_TIME_SIM = poppy sim --top chip_time_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  +period_ns=$(CORE_PERIOD)
CLIP_COUNT_SIM = poppy sim --top clip_count_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  +period_ns=$(CORE_PERIOD)
DISCARD_COUNT_SIM = poppy sim --top discard_count_tb -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  +period_ns=$(CORE_PERIOD)
LINK_SIM = poppy sim --top link_flush_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  +events=1000 +period_ns=$(CORE_PERIOD)
LINK_PORTS_SIM = poppy sim --top link_ports_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 --threads 4 --build-threads 4 \
  +period_ns=$(CORE_PERIOD)
# A transfer reaches the FIFO transfer flops 0.3 ns after the word gates, and
# flush_request and the core side's request flop reach their synchronizers
# 1.0 ns late. The rtl records a transfer in wr_step and rd_step, release 3.2
# feeds it to the pointers, and only the rtl has the core side's request flop,
# so each copy takes only the edits whose pattern it holds.
LINK_SKEW_SED = -e 's/assign wr_take = wr_valid & wr_ready;/&\n  logic wr_take_late;\n  assign \#0.3 wr_take_late = wr_take;/' \
  -e 's/assign rd_take = rd_ready & rd_valid;/&\n  logic rd_take_late;\n  assign \#0.3 rd_take_late = rd_take;/' \
  -e 's/wr_step <= wr_take;/wr_step <= wr_take_late;/' -e 's/rd_step <= rd_take;/rd_step <= rd_take_late;/' \
  -e "s/(ADDR + 1)'(wr_take)/(ADDR + 1)'(wr_take_late)/" -e "s/(ADDR + 1)'(rd_take)/(ADDR + 1)'(rd_take_late)/" \
  -e 's/^  each_sync u_flush_request_sync (/  logic flush_request_late;\n  assign \#1.0 flush_request_late = flush_request;\n\n&/' \
  -e 's/\.d     (flush_request),/.d     (flush_request_late),/' \
  -e 's/^  each_sync u_request_core_sync (/  logic request_core_late_n;\n  assign \#1.0 request_core_late_n = request_core_n;\n\n&/' \
  -e 's/\.d     (request_core_n),/.d     (request_core_late_n),/'
MUTANT_DIR := $(CHECK_DIR)/mutants
MUTANT_PROOFS := forward gap group drain energy lane finger_step search_prime search_load search_count search_dump \
  lane_sign grid_energy grid_peak grid_owner link_resets link_stage peak_count gate_test search_pass search_grid \
  energy_write lane_active grid_landing cmd_handoff grid_write report_index forward_count
WATCH_BAD_RTL := $(MUTANT_DIR)/watch_bad_rtl
FORWARD_COUNT_BAD_RTL := $(MUTANT_DIR)/forward_count_bad_rtl
WATCH_SIM = poppy sim --top revelstoke_each_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 --threads 1 --build-threads 4
BENCH_TESTS = $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

.PHONY: check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist check-reset-bad
.PHONY: check-link check-link-bad check-link-release-bad link-release-rtl check-link-release40-bad
.PHONY: check-link-ports check-link-ports-bad
.PHONY: check-chip-time check-chip-time-bad
.PHONY: check-clip-count check-clip-count-bad
.PHONY: check-discard-count check-discard-count-bad
.PHONY: check-mutants check-mutants-bad check-mutant-watch check-mutant-watch-bad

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
	PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh --period $(CORE_PERIOD) $(CHECK_DIR)/reset_rtl $(RTL_FILES)

check-reset-netlist: $(RESET_NETLIST)
	PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh --period $(CORE_PERIOD) $(CHECK_DIR)/reset_netlist $(RESET_NETLIST)

# a copy of the rtl whose rpt_valid keeps its value in reset must fail
check-reset-bad:
	rm -rf $(RESET_BAD_RTL)
	mkdir -p $(RESET_BAD_RTL)
	cp $(RTL_FILES) $(RESET_BAD_RTL)
	sed -i "s/rpt_held <= 1'b0;/rpt_held <= rpt_held;/" $(RESET_BAD_RTL)/each_link.sv
	@grep -q "rpt_held <= rpt_held;" $(RESET_BAD_RTL)/each_link.sv \
	  || { echo "the reset of rpt_valid was not found in each_link.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) tools/xcheck.sh --period $(CORE_PERIOD) $(CHECK_DIR)/reset_bad \
	    $(addprefix $(RESET_BAD_RTL)/,$(notdir $(RTL_FILES))) > $(CHECK_DIR)/reset_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/reset_bad.log; echo "reset check passed an rtl without the reset of rpt_valid"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/reset_bad.log
	@grep -m 2 "unknown.* rpt_valid" $(CHECK_DIR)/reset_bad.log
	@echo "reset check failed the bad case as it should"

# attempts 2^31 chips after the first valid chip and after D, and a time load
# in the middle of a word, with the chip counter moved inside the rtl
check-chip-time: check-chip-time-bad
	@mkdir -p $(CHECK_DIR)
	PDK_ROOT=$(PDK_ROOT) $(CHIP_TIME_SIM) --cache $(CHECK_DIR)/chip_time_cache tests/core_clock.sv tests/chip_time_tb.sv $(RTL_FILES) $(SIM_MODELS) \
	  > $(CHECK_DIR)/chip_time.log 2>&1 || { grep -v warning $(CHECK_DIR)/chip_time.log | tail -n 20; exit 1; }
	@grep -E "^(chip time check|[0-9.]+ ns:)" $(CHECK_DIR)/chip_time.log
	@grep -q "^chip time check passed" $(CHECK_DIR)/chip_time.log || { echo "no pass line in $(CHECK_DIR)/chip_time.log"; exit 1; }

# a copy of the rtl whose expiry test keeps F once the ring is full must fail
check-chip-time-bad:
	rm -rf $(CHIP_TIME_BAD_RTL)
	mkdir -p $(CHIP_TIME_BAD_RTL)
	cp $(RTL_FILES) $(CHIP_TIME_BAD_RTL)
	sed -i "s/(before_first\[31\] \&\& !ring_full)/before_first[31]/" $(CHIP_TIME_BAD_RTL)/each_search.sv
	@grep -q "assign late = before_first\[31\] ||" $(CHIP_TIME_BAD_RTL)/each_search.sv \
	  || { echo "the ring-full term of the expiry test was not found in each_search.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(CHIP_TIME_SIM) --cache $(CHECK_DIR)/chip_time_bad_cache tests/core_clock.sv tests/chip_time_tb.sv \
	    $(addprefix $(CHIP_TIME_BAD_RTL)/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(CHECK_DIR)/chip_time_bad.log 2>&1 \
	    && grep -q "^chip time check passed" $(CHECK_DIR)/chip_time_bad.log; then \
	  cat $(CHECK_DIR)/chip_time_bad.log; echo "chip time check passed an rtl that expires attempts 2^31 chips after F"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/chip_time_bad.log
	@grep -m 1 "attempt 81: report opcode 3" $(CHECK_DIR)/chip_time_bad.log
	@echo "chip time check failed the bad case as it should"

# the saturated-symbol count moved to just below its end inside the rtl, and
# status requests one behind the other while a frame of saturated symbols runs
check-clip-count: check-clip-count-bad
	@mkdir -p $(CHECK_DIR)
	PDK_ROOT=$(PDK_ROOT) $(CLIP_COUNT_SIM) --cache $(CHECK_DIR)/clip_count_cache tests/core_clock.sv tests/clip_count_tb.sv $(RTL_FILES) $(SIM_MODELS) \
	  > $(CHECK_DIR)/clip_count.log 2>&1 || { grep -v warning $(CHECK_DIR)/clip_count.log | tail -n 20; exit 1; }
	@grep -E "^(clipped count check|[0-9]+ status reports|[0-9.]+ ns:)" $(CHECK_DIR)/clip_count.log
	@grep -q "^clipped count check passed" $(CHECK_DIR)/clip_count.log || { echo "no pass line in $(CHECK_DIR)/clip_count.log"; exit 1; }

# copies of the rtl whose count wraps at its end, and whose count drops a
# flag in the load cycle of a status report, must fail
check-clip-count-bad:
	rm -rf $(CLIP_COUNT_BAD_RTL) $(CLIP_COUNT_BAD_RTL)_edge
	mkdir -p $(CLIP_COUNT_BAD_RTL) $(CLIP_COUNT_BAD_RTL)_edge
	cp $(RTL_FILES) $(CLIP_COUNT_BAD_RTL)
	cp $(RTL_FILES) $(CLIP_COUNT_BAD_RTL)_edge
	sed -i "s/end else if (clipped_count != '1) begin/end else begin/" $(CLIP_COUNT_BAD_RTL)/each_cmd_report.sv
	sed -i "s/clipped_count <= 15'(symbol_clipped);/clipped_count <= '0;/" $(CLIP_COUNT_BAD_RTL)_edge/each_cmd_report.sv
	@! grep -q "clipped_count != '1" $(CLIP_COUNT_BAD_RTL)/each_cmd_report.sv \
	  || { echo "the saturation of the clipped count was not found in each_cmd_report.sv"; exit 1; }
	@! grep -q "clipped_count <= 15'(symbol_clipped);" $(CLIP_COUNT_BAD_RTL)_edge/each_cmd_report.sv \
	  || { echo "the restart of the clipped count was not found in each_cmd_report.sv"; exit 1; }
	@for bad in $(CLIP_COUNT_BAD_RTL) $(CLIP_COUNT_BAD_RTL)_edge; do \
	  if PDK_ROOT=$(PDK_ROOT) $(CLIP_COUNT_SIM) --cache $$bad.cache tests/core_clock.sv tests/clip_count_tb.sv \
	      $(addprefix $$bad/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $$bad.log 2>&1 \
	      && grep -q "^clipped count check passed" $$bad.log; then \
	    cat $$bad.log; echo "clipped count check passed the bad rtl in $$bad"; exit 1; fi; \
	  grep -m 1 "^core period" $$bad.log; \
	  grep -m 1 "counts .*, expected" $$bad.log || { tail -n 20 $$bad.log; echo "no wrong count in $$bad.log"; exit 1; }; \
	done
	@echo "clipped count check failed both bad cases as it should"

# the discard count moved to just below its end inside the rtl, fabric resets
# that each drop a status report held behind a full report FIFO, and core
# resets just after a status header is taken as the link reopens
check-discard-count: check-discard-count-bad
	@mkdir -p $(CHECK_DIR)
	PDK_ROOT=$(PDK_ROOT) $(DISCARD_COUNT_SIM) --cache $(CHECK_DIR)/discard_count_cache tests/core_clock.sv tests/discard_count_tb.sv $(RTL_FILES) \
	  $(SIM_MODELS) > $(CHECK_DIR)/discard_count.log 2>&1 || { grep -v warning $(CHECK_DIR)/discard_count.log | tail -n 20; exit 1; }
	@grep -E "^(discard count check|[0-9]+ status reports|[0-9.]+ ns:)" $(CHECK_DIR)/discard_count.log
	@grep -q "^discard count check passed" $(CHECK_DIR)/discard_count.log \
	  || { echo "no pass line in $(CHECK_DIR)/discard_count.log"; exit 1; }

# copies of the rtl whose count wraps at its end, and whose count saturates at
# another value, and the link of release 3.2, must fail
check-discard-count-bad: link-release-rtl
	rm -rf $(DISCARD_COUNT_BAD_RTL) $(DISCARD_COUNT_BAD_RTL)_value
	mkdir -p $(DISCARD_COUNT_BAD_RTL) $(DISCARD_COUNT_BAD_RTL)_value
	cp $(RTL_FILES) $(DISCARD_COUNT_BAD_RTL)
	cp $(RTL_FILES) $(DISCARD_COUNT_BAD_RTL)_value
	sed -i "s/end else if (discarded_sum\[16\]) begin/end else if (1'b0) begin/" $(DISCARD_COUNT_BAD_RTL)/each_cmd_report.sv
	sed -i "s/discarded <= '1;/discarded <= 16'hff7f;/" $(DISCARD_COUNT_BAD_RTL)_value/each_cmd_report.sv
	@! grep -q "discarded_sum\[16\]) begin" $(DISCARD_COUNT_BAD_RTL)/each_cmd_report.sv \
	  || { echo "the saturation of the discard count was not found in each_cmd_report.sv"; exit 1; }
	@! grep -q "discarded <= '1;" $(DISCARD_COUNT_BAD_RTL)_value/each_cmd_report.sv \
	  || { echo "the end value of the discard count was not found in each_cmd_report.sv"; exit 1; }
	@for bad in $(DISCARD_COUNT_BAD_RTL) $(DISCARD_COUNT_BAD_RTL)_value; do \
	  if PDK_ROOT=$(PDK_ROOT) $(DISCARD_COUNT_SIM) --cache $$bad.cache tests/core_clock.sv tests/discard_count_tb.sv \
	      $(addprefix $$bad/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $$bad.log 2>&1 \
	      && grep -q "^discard count check passed" $$bad.log; then \
	    cat $$bad.log; echo "discard count check passed the bad rtl in $$bad"; exit 1; fi; \
	  grep -m 1 "^core period" $$bad.log; \
	  grep -m 1 "discarded reports, expected" $$bad.log || { tail -n 20 $$bad.log; echo "no wrong count in $$bad.log"; exit 1; }; \
	done
	@if PDK_ROOT=$(PDK_ROOT) $(DISCARD_COUNT_SIM) --cache $(CHECK_DIR)/discard_count_release_cache tests/core_clock.sv \
	    tests/discard_count_tb.sv $(LINK_RELEASE_RTL) $(SIM_MODELS) > $(CHECK_DIR)/discard_count_release.log 2>&1 \
	    && grep -q "^discard count check passed" $(CHECK_DIR)/discard_count_release.log; then \
	  cat $(CHECK_DIR)/discard_count_release.log; echo "discard count check passed the link of release 3.2"; exit 1; fi
	@grep -m 1 "after a core reset .* discarded reports, expected 0" $(CHECK_DIR)/discard_count_release.log \
	  || { tail -n 20 $(CHECK_DIR)/discard_count_release.log; echo "no wrong count after a core reset in $(CHECK_DIR)/discard_count_release.log"; exit 1; }
	@echo "discard count check failed all three bad cases as it should"

# reset pulses of either domain at any phase during command traffic, with a
# card controller that clears its outputs at the next clk_fab edge or at once
# with rst_fab_n: no flop of a running domain moves off its own clock edges, no
# pointer jumps under the other side, the link closes and reopens within its
# bounds, the parser reads only words offered and taken at the port, none from
# before a core reset, and the port hands out report words in the order they
# entered the report FIFO, losing only those a flush empties; then the same on
# a copy of the rtl with the transfers and both requests skewed
check-link: check-link-bad check-link-release-bad check-link-release40-bad
	@mkdir -p $(CHECK_DIR)
	PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_cache tests/core_clock.sv tests/link_flush_tb.sv $(RTL_FILES) $(SIM_MODELS) \
	  > $(CHECK_DIR)/link.log 2>&1 || { grep -v warning $(CHECK_DIR)/link.log | tail -n 20; exit 1; }
	@grep "^core period" $(CHECK_DIR)/link.log
	@grep -E "^(core|fabric) reset sweep:" $(CHECK_DIR)/link.log
	@grep -A 1 "core resets," $(CHECK_DIR)/link.log
	@grep "^report words:" $(CHECK_DIR)/link.log
	@grep "^link flush check passed" $(CHECK_DIR)/link.log || { echo "no pass line in $(CHECK_DIR)/link.log"; exit 1; }
	rm -rf $(LINK_SKEW_RTL)
	mkdir -p $(LINK_SKEW_RTL)
	cp $(RTL_FILES) $(LINK_SKEW_RTL)
	sed -i $(LINK_SKEW_SED) $(LINK_SKEW_RTL)/each_async_fifo.sv $(LINK_SKEW_RTL)/each_link_flush.sv
	@grep -q "wr_step <= wr_take_late;" $(LINK_SKEW_RTL)/each_async_fifo.sv && grep -q "rd_step <= rd_take_late;" $(LINK_SKEW_RTL)/each_async_fifo.sv \
	  && grep -q "(flush_request_late)," $(LINK_SKEW_RTL)/each_link_flush.sv && grep -q "(request_core_late_n)," $(LINK_SKEW_RTL)/each_link_flush.sv \
	  || { echo "the transfer flops or the core's request synchronizers were not found in the rtl"; exit 1; }
	PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_skew_cache tests/core_clock.sv tests/link_flush_tb.sv \
	  $(addprefix $(LINK_SKEW_RTL)/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(CHECK_DIR)/link_skew.log 2>&1 \
	  || { grep -v warning $(CHECK_DIR)/link_skew.log | tail -n 20; exit 1; }
	@grep -E "^(core|fabric) reset sweep:|^report words:" $(CHECK_DIR)/link_skew.log
	@grep "^link flush check passed" $(CHECK_DIR)/link_skew.log || { echo "no pass line in $(CHECK_DIR)/link_skew.log"; exit 1; }

# copies of the rtl whose command FIFO read side is reset by the fabric reset,
# whose fabric side zeroes after three clear edges of the request, and whose
# report output register loads without a take, must fail
check-link-bad:
	rm -rf $(LINK_BAD_RTL)
	mkdir -p $(LINK_BAD_RTL)
	cp $(RTL_FILES) $(LINK_BAD_RTL)
	sed -i "s/\.rd_rst_n  (core_link_rst_n),/.rd_rst_n  (core_link_rst_n \& fab_rst_n),/" $(LINK_BAD_RTL)/each_link.sv
	@grep -q "(core_link_rst_n & fab_rst_n)" $(LINK_BAD_RTL)/each_link.sv \
	  || { echo "the read reset of the command FIFO was not found in each_link.sv"; exit 1; }
	@if $(LINK_SIM) --cache $(CHECK_DIR)/link_bad_cache tests/core_clock.sv tests/link_flush_tb.sv \
	    $(addprefix $(LINK_BAD_RTL)/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(CHECK_DIR)/link_bad.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_bad.log | tail -n 5; echo "link flush check passed an rtl with the fabric reset on the core side"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/link_bad.log
	@grep -m 2 "command FIFO read side changed off" $(CHECK_DIR)/link_bad.log
	rm -rf $(LINK_BAD_RTL)_zero
	mkdir -p $(LINK_BAD_RTL)_zero
	cp $(RTL_FILES) $(LINK_BAD_RTL)_zero
	sed -i "s/request_history == 3'b000/request_history[1:0] == 2'b00/" $(LINK_BAD_RTL)_zero/each_link_flush.sv
	@grep -q "request_history\[1:0\] == 2'b00" $(LINK_BAD_RTL)_zero/each_link_flush.sv \
	  || { echo "the zeroing's request history was not found in each_link_flush.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_bad_zero_cache tests/core_clock.sv tests/link_flush_tb.sv \
	    $(addprefix $(LINK_BAD_RTL)_zero/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(CHECK_DIR)/link_bad_zero.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_bad_zero.log | tail -n 5; echo "link flush check passed an rtl that zeroes after three clear edges"; exit 1; fi
	@grep -m 2 "zeroed with the request seen" $(CHECK_DIR)/link_bad_zero.log
	rm -rf $(LINK_BAD_RTL)_report
	mkdir -p $(LINK_BAD_RTL)_report
	cp $(RTL_FILES) $(LINK_BAD_RTL)_report
	sed -i "s/assign rpt_load = rpt_word_out_valid & rpt_word_out_ready;/assign rpt_load = rpt_word_out_valid;/" $(LINK_BAD_RTL)_report/each_link.sv
	@grep -q "assign rpt_load = rpt_word_out_valid;" $(LINK_BAD_RTL)_report/each_link.sv \
	  || { echo "the load of the report output register was not found in each_link.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_bad_report_cache tests/core_clock.sv tests/link_flush_tb.sv \
	    $(addprefix $(LINK_BAD_RTL)_report/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(CHECK_DIR)/link_bad_report.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_bad_report.log | tail -n 5; echo "link flush check passed an rtl whose report output register loads without a take"; exit 1; fi
	@grep -m 2 "the oldest word not yet handed out, was due" $(CHECK_DIR)/link_bad_report.log
	@echo "link flush check failed all three bad cases as it should"

# the link of release 3.2 must fail: its core side opens at the end of a flush
# that began before a core reset, and with the skew its pointer passes a word
# that a fabric reset kept from being written
check-link-release-bad: link-release-rtl
	rm -rf $(LINK_RELEASE_SKEW_RTL)
	mkdir -p $(LINK_RELEASE_SKEW_RTL)
	cp $(LINK_RELEASE_RTL) $(LINK_RELEASE_SKEW_RTL)
	sed -i $(LINK_SKEW_SED) $(LINK_RELEASE_SKEW_RTL)/each_async_fifo.sv $(LINK_RELEASE_SKEW_RTL)/each_link_flush.sv
	@grep -q "(ADDR + 1)'(wr_take_late)" $(LINK_RELEASE_SKEW_RTL)/each_async_fifo.sv \
	  && grep -q "(ADDR + 1)'(rd_take_late)" $(LINK_RELEASE_SKEW_RTL)/each_async_fifo.sv \
	  && grep -q "(flush_request_late)," $(LINK_RELEASE_SKEW_RTL)/each_link_flush.sv \
	  || { echo "the pointer updates or the flush request synchronizer were not found in the link of release 3.2"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_release_cache tests/core_clock.sv tests/link_flush_tb.sv $(LINK_RELEASE_RTL) $(SIM_MODELS) \
	    > $(CHECK_DIR)/link_release.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_release.log | tail -n 5; echo "link flush check passed the link of release 3.2"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/link_release.log
	@grep -m 2 "reached the parser" $(CHECK_DIR)/link_release.log
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_release_skew_cache tests/core_clock.sv tests/link_flush_tb.sv \
	    $(addprefix $(LINK_RELEASE_SKEW_RTL)/,$(notdir $(LINK_RELEASE_RTL))) $(SIM_MODELS) > $(CHECK_DIR)/link_release_skew.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_release_skew.log | tail -n 5; echo "link flush check passed the skewed link of release 3.2"; exit 1; fi
	@grep -m 2 "which the port did not take" $(CHECK_DIR)/link_release_skew.log
	@echo "link flush check failed both cases of release 3.2 as it should"

# the link of release 4.0 must fail: with the skew, a card controller that
# clears cmd_valid and cmd_data at once with rst_fab_n lets the transfer flop
# record a word that the word gates did not write, and the core side reads it
check-link-release40-bad:
	@git cat-file -e "$(LINK_RELEASE40_COMMIT)^{commit}" 2>/dev/null \
	  || { echo "the link of release 4.0 cannot be checked, because its commit $(LINK_RELEASE40_COMMIT) is not in this checkout (fetch the full history)"; exit 1; }
	rm -rf $(LINK_RELEASE40_DIR)
	mkdir -p $(LINK_RELEASE40_DIR)
	for file in $(LINK_RELEASE_FILES); do \
	  git show $(LINK_RELEASE40_COMMIT):$$file > $(LINK_RELEASE40_DIR)/$$(basename $$file) || exit 1; \
	done
	sed -i $(LINK_SKEW_SED) $(LINK_RELEASE40_DIR)/each_async_fifo.sv $(LINK_RELEASE40_DIR)/each_link_flush.sv
	@grep -q "wr_step <= wr_take_late;" $(LINK_RELEASE40_DIR)/each_async_fifo.sv \
	  && grep -q "(flush_request_late)," $(LINK_RELEASE40_DIR)/each_link_flush.sv \
	  && ! grep -q "u_request_core_sync" $(LINK_RELEASE40_DIR)/each_link_flush.sv \
	  || { echo "the transfer flop or the flush request synchronizer of release 4.0 was not found, or it has the core's request synchronizer"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_SIM) --cache $(CHECK_DIR)/link_release40_cache tests/core_clock.sv tests/link_flush_tb.sv $(LINK_RELEASE40_RTL) $(SIM_MODELS) \
	    > $(CHECK_DIR)/link_release40.log 2>&1; then \
	  grep -v warning $(CHECK_DIR)/link_release40.log | tail -n 5; echo "link flush check passed the skewed link of release 4.0"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/link_release40.log
	@grep "cleared at once with the pin" $(CHECK_DIR)/link_release40.log | grep -v ", 0 faults$$" \
	  || { grep -v warning $(CHECK_DIR)/link_release40.log | tail -n 20; echo "no fault in the sweep with a controller that clears at once in $(CHECK_DIR)/link_release40.log"; exit 1; }
	@grep -m 2 "which the port did not take" $(CHECK_DIR)/link_release40.log
	@echo "link flush check failed the skewed link of release 4.0 as it should"

# core resets around the link's reopening while status headers are offered at
# every clk_fab edge, judged at the ports alone: the link closes and reopens
# within its bounds, no report answers a header that the reset discards, and
# no status report counts a discarded report
check-link-ports: check-link-ports-bad
	@mkdir -p $(CHECK_DIR)
	PDK_ROOT=$(PDK_ROOT) $(LINK_PORTS_SIM) --cache $(CHECK_DIR)/link_ports_cache tests/core_clock.sv tests/link_ports_tb.sv \
	  $(RTL_FILES) $(SIM_MODELS) > $(CHECK_DIR)/link_ports.log 2>&1 || { grep -v warning $(CHECK_DIR)/link_ports.log | tail -n 20; exit 1; }
	@grep -E "^(core period|[0-9]+ core resets|[0-9]+ status headers|latest reopening)" $(CHECK_DIR)/link_ports.log
	@grep "^link ports check passed" $(CHECK_DIR)/link_ports.log || { echo "no pass line in $(CHECK_DIR)/link_ports.log"; exit 1; }

# copies of the rtl whose core side takes no core reset through its
# synchronizer, and whose resets leave the side armed, both also with the core
# side's request flop cut off, and the link of release 3.2, must fail. That
# flop also closes and arms the side after a core reset, so the first fault
# alone passes this check.
check-link-ports-bad: link-release-rtl
	rm -rf $(LINK_PORTS_BAD_RTL)_run $(LINK_PORTS_BAD_RTL)_armed
	mkdir -p $(LINK_PORTS_BAD_RTL)_run $(LINK_PORTS_BAD_RTL)_armed
	cp $(RTL_FILES) $(LINK_PORTS_BAD_RTL)_run
	cp $(RTL_FILES) $(LINK_PORTS_BAD_RTL)_armed
	sed -i "s/\.d     (core_rst_n),/.d     (1'b1),/" $(LINK_PORTS_BAD_RTL)_run/each_link_flush.sv
	sed -i "/if (core_cut) begin/{N;s/(core_cut) begin\(\n *core_armed <= 1'b0;\)/(1'b0) begin\1/}" \
	  $(LINK_PORTS_BAD_RTL)_armed/each_link_flush.sv
	sed -i "s/\.d     (request_core_n),/.d     (1'b1),/" \
	  $(LINK_PORTS_BAD_RTL)_run/each_link_flush.sv $(LINK_PORTS_BAD_RTL)_armed/each_link_flush.sv
	@grep -q "\.d     (1'b1)," $(LINK_PORTS_BAD_RTL)_run/each_link_flush.sv \
	  || { echo "the core reset synchronizer was not found in each_link_flush.sv"; exit 1; }
	@grep -q "if (1'b0) begin" $(LINK_PORTS_BAD_RTL)_armed/each_link_flush.sv \
	  || { echo "the disarming by a core reset was not found in each_link_flush.sv"; exit 1; }
	@grep -q "\.d     (1'b1)," $(LINK_PORTS_BAD_RTL)_armed/each_link_flush.sv && test $$(grep -c "\.d     (1'b1)," $(LINK_PORTS_BAD_RTL)_run/each_link_flush.sv) -eq 2 \
	  || { echo "the core side's request synchronizer was not found in each_link_flush.sv"; exit 1; }
	@for bad in $(LINK_PORTS_BAD_RTL)_run $(LINK_PORTS_BAD_RTL)_armed; do \
	  if PDK_ROOT=$(PDK_ROOT) $(LINK_PORTS_SIM) --cache $$bad.cache tests/core_clock.sv tests/link_ports_tb.sv \
	      $(addprefix $$bad/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $$bad.log 2>&1 \
	      && grep -q "^link ports check passed" $$bad.log; then \
	    cat $$bad.log; echo "link ports check passed the bad rtl in $$bad"; exit 1; fi; \
	  grep -m 1 "^core period" $$bad.log; \
	  grep -m 2 "discarded reports, expected 0" $$bad.log || { tail -n 20 $$bad.log; echo "no wrong discard count in $$bad.log"; exit 1; }; \
	  grep -m 1 "link ports check failed" $$bad.log; \
	done
	@if PDK_ROOT=$(PDK_ROOT) $(LINK_PORTS_SIM) --cache $(CHECK_DIR)/link_ports_release_cache tests/core_clock.sv tests/link_ports_tb.sv \
	    $(LINK_RELEASE_RTL) $(SIM_MODELS) > $(CHECK_DIR)/link_ports_release.log 2>&1 \
	    && grep -q "^link ports check passed" $(CHECK_DIR)/link_ports_release.log; then \
	  cat $(CHECK_DIR)/link_ports_release.log; echo "link ports check passed the link of release 3.2"; exit 1; fi
	@grep -m 1 "^core period" $(CHECK_DIR)/link_ports_release.log
	@grep -m 1 "fourth clk_fab edge after rst_core_n fell" $(CHECK_DIR)/link_ports_release.log || true
	@grep -m 2 "discarded reports, expected 0" $(CHECK_DIR)/link_ports_release.log \
	  || { tail -n 20 $(CHECK_DIR)/link_ports_release.log; echo "no wrong discard count in $(CHECK_DIR)/link_ports_release.log"; exit 1; }
	@grep -m 1 "link ports check failed" $(CHECK_DIR)/link_ports_release.log
	@echo "link ports check failed all three bad cases as it should"

# the three link modules of release 3.2, taken from its commit
link-release-rtl:
	@git cat-file -e "$(LINK_RELEASE_COMMIT)^{commit}" 2>/dev/null \
	  || { echo "the link of release 3.2 cannot be checked, because its commit $(LINK_RELEASE_COMMIT) is not in this checkout (fetch the full history)"; exit 1; }
	rm -rf $(LINK_RELEASE_DIR)
	mkdir -p $(LINK_RELEASE_DIR)
	for file in $(LINK_RELEASE_FILES); do \
	  git show $(LINK_RELEASE_COMMIT):$$file > $(LINK_RELEASE_DIR)/$$(basename $$file) || exit 1; \
	done

# proofs that the surviving mutants change no output (runs/mutants.rst)
check-mutants: check-mutants-bad check-mutant-watch
	@mkdir -p $(MUTANT_DIR)
	@for proof in $(MUTANT_PROOFS); do \
	  sby -f -d $(MUTANT_DIR)/$$proof tests/mutants/survivors.sby $$proof > $(MUTANT_DIR)/$$proof.log 2>&1 \
	    || { grep -E "failed assertion|ERROR|DONE" $(MUTANT_DIR)/$$proof.log; echo "proof $$proof did not pass"; exit 1; }; \
	  grep -h "DONE" $(MUTANT_DIR)/$$proof.log; \
	done

# the bad input of forward_count, which survivors.sby reads from build/check
$(FORWARD_COUNT_BAD_RTL)/each_finger.sv: rtl/each_finger.sv
	@mkdir -p $(FORWARD_COUNT_BAD_RTL)
	sed "s/forward_left <= forward_left - 20'd1;/forward_left <= (forward_left - 20'd1) ^ 20'h04000;/" $< > $@
	@grep -q "20'h04000" $@ || { rm -f $@; echo "the decrement of the forward count was not found in each_finger.sv"; exit 1; }

# each proof on its bad input must end with a counterexample, exit status 2
check-mutants-bad: $(FORWARD_COUNT_BAD_RTL)/each_finger.sv
	@mkdir -p $(MUTANT_DIR)
	@for proof in $(MUTANT_PROOFS); do \
	  status=0; sby -f -d $(MUTANT_DIR)/$${proof}_bad tests/mutants/survivors.sby $${proof}_bad \
	    > $(MUTANT_DIR)/$${proof}_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then grep -E "ERROR|DONE" $(MUTANT_DIR)/$${proof}_bad.log; \
	    echo "proof $$proof found no counterexample on its bad input"; exit 1; fi; \
	  grep -m 1 "failed assertion" $(MUTANT_DIR)/$${proof}_bad.log; \
	done
	@echo "every mutant proof failed its bad input as it should"

# the bench runs with counters of the cycles that reach each surviving mutant
check-mutant-watch: check-mutant-watch-bad
	@test -n "$(BENCH_TESTS)" || { echo "no bench runs found in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(MUTANT_DIR)
	@for test in $(BENCH_TESTS); do \
	  PDK_ROOT=$(PDK_ROOT) $(WATCH_SIM) --cache $(MUTANT_DIR)/watch_cache tb/revelstoke_each_tb.sv tests/mutants/watch.sv \
	    $(RTL_FILES) $(SIM_MODELS) +test=$$test > $(MUTANT_DIR)/watch_$$test.log 2>&1 \
	    || { grep -v warning $(MUTANT_DIR)/watch_$$test.log | tail -n 20; exit 1; }; \
	  grep -q "^BENCH PASS" $(MUTANT_DIR)/watch_$$test.log || { echo "no pass line in $(MUTANT_DIR)/watch_$$test.log"; exit 1; }; \
	  echo "$$test"; grep -E "^watch (finger|search|energy)|u_lane\[(1|9)\]|u_grid\[1\]" $(MUTANT_DIR)/watch_$$test.log; \
	done

# a copy of the rtl whose drain starts after the first lane pair closes must fail
check-mutant-watch-bad:
	rm -rf $(WATCH_BAD_RTL)
	mkdir -p $(WATCH_BAD_RTL)
	cp $(RTL_FILES) $(WATCH_BAD_RTL)
	sed -i "s/tail_close <= bcast_last\[HALF_LANES-1\] && bcast_valid\[HALF_LANES-1\];/tail_close <= bcast_last[0] \&\& bcast_valid[0];/" \
	  $(WATCH_BAD_RTL)/each_search.sv
	@grep -q "tail_close <= bcast_last\[0\]" $(WATCH_BAD_RTL)/each_search.sv \
	  || { echo "the tail close of the drain was not found in each_search.sv"; exit 1; }
	@if PDK_ROOT=$(PDK_ROOT) $(WATCH_SIM) --cache $(MUTANT_DIR)/watch_bad_cache tb/revelstoke_each_tb.sv tests/mutants/watch.sv \
	    $(addprefix $(WATCH_BAD_RTL)/,$(notdir $(RTL_FILES))) $(SIM_MODELS) +test=stalls_even > $(MUTANT_DIR)/watch_bad.log 2>&1; then \
	  grep -v warning $(MUTANT_DIR)/watch_bad.log | tail -n 5; echo "the mutant watch passed an rtl whose drain overlaps the lane closes"; exit 1; fi
	@grep -m 1 "dump chain shifts while a lane closes a pass" $(MUTANT_DIR)/watch_bad.log
	@echo "the mutant watch failed the bad case as it should"
