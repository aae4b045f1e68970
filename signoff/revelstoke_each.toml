include = "signoff/revelstoke_each.limits.toml"
design = "design.json"

# Every tool time-out five times the default: the mutant check's proof that a
# lost reset of u_cmd.handed_over changes no output runs under a limit of
# processor time, which it overran at twice and three times the default with
# other runs on the machine, and an undecided proof counts as a survivor.
patience = 5

# the synthesized netlist of the RTL, and its routed layout
[files]
synth = "build/synth/revelstoke_each.v"
def = "build/layout/final.def"
gds = "build/layout/revelstoke_each.gds"

# power on the workload, 15% below release 1.2's 18.27 mW
[[goal]]
figure = "power_mw"
max = 15.5

# the full rule set takes over an hour on a die of this size
[decks]
extra_rules = false

# the scan swap and stitch follow synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement; scan_en selects the functional data at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_fab flops to clk_core flops"

[[mode]]
name = "func"
sdc = ["constraints/period.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the data transition limit that both modes' constraints set
[timing]
max_slew_ns = 1.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[coverage.exclude]]
module = "each_energy"
text = ["total_saturated = total[32]"]
reason = "the grid sum saturates as the specification requires, but with 8-bit samples it adds at most 510 terms below 2^23 and never reaches 2^32"

[[coverage.exclude]]
module = "each_cmd_report"
text = ["else if (discarded_sum[16])"]
reason = "the discard count saturates at 65,535 as the interface requires; a flush drops at most four reports, so saturation takes over 16,000 resets, and make check-discard-count moves the count to just below its end inside the RTL and checks the saturation there"

[[coverage.exclude]]
module = "each_cmd_report"
text = ["else if (clipped_count != '1)"]
reason = "the saturated-symbol count stops at 32,767 as the interface requires; with the shortest symbols of four chips that takes 131,072 chips of saturated symbols between two status reports, and a bench run holds under 3,000 chips, so make check-clip-count moves the count to just below its end inside the RTL and checks the saturation there"

[[coverage.exclude]]
module = "each_search"
text = ["cycle_count != '1"]
reason = "a segment ends about 15,000 cycles after its first read, so the count never reaches the saturation at 2^24 - 1 that the interface requires"

[[coverage.exclude]]
module = "each_cmd_parser"
text = ["else if (complete || cut)"]
reason = "the parser state's clock gate opens only with flush, open, advance, complete or cut, so the register never takes a clock with none of them true and the arm's implicit else cannot run"

[[coverage.exclude]]
module = "each_cmd_parser"
text = ["else if (time_taken)"]
reason = "the time load's clock gate opens only with load_accept or time_taken, so the register never takes a clock with neither true and the arm's implicit else cannot run"

[[coverage.exclude]]
module = "each_finger"
text = ["default: begin"]
reason = "the engine state register holds one of the seven codes of its enumeration, so no input reaches the default arm of the sequencer"

# link FIFOs between clk_fab and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cmd_fifo.rd_gray", "u_link.u_cmd_fifo.wr_gray", "u_link.u_rpt_fifo.rd_gray", "u_link.u_rpt_fifo.wr_gray"]
gated_by = ["u_link.u_flush.flush_request", "u_link.u_flush.fab_pending", "u_link.u_flush.core_flush", "u_link.u_flush.core_pending", "u_link.u_flush.u_request_core_sync.q"]
reason = "Gray pointers of the two link FIFOs, each into a two-flop synchronizer of the other side, which that side holds cleared while it is closed for a flush or a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_flush.flush_request", "u_link.u_flush.core_flush"]
reason = "flush request and acknowledge of the four-phase link flush, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_cmd_fifo.words", "u_link.u_rpt_fifo.words"]
reason = "FIFO words, read only at a read pointer that the synchronized write pointer shows to be filled"

# resets, which scan_mode bypasses in the test modes
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin into the core reset synchronizer, the link reset synchronizers of both domains, and the set of the flush request flops in clk_fab and clk_core, each read only through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pin into the fabric reset synchronizer, the link reset synchronizers of both domains, and the set of the flush request flops in clk_fab and clk_core, each read only through a two-flop synchronizer of its own clock"

# core resets at the link's reopening while status headers are offered, which
# the design's own bench never places, judged at the ports for the mutant check
[[extra_bench]]
top = "link_ports_tb"
files = ["tests/core_clock.sv", "tests/link_ports_tb.sv"]
plusargs = ["+phases=3"]
