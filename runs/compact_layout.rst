Compact derivative layout
=========================

The compact derivative is release 2.1's RTL laid out anew on the largest 4:1
die within the next ASIC's slot of 2,000,000 um2: 175 rows, a core of
2,786.88 x 661.50 um and a die of 2,827.20 x 706.86 um (1,998,435 um2). The
area budget (``runs/area_budget.rst``) put release 2.1's 822,584 um2 of
cells and 459,645 um2 of SRAMs at 69.6% of that core, with the west column
and the south near 65% and 71% and the lane band at 44%. Two layouts were
made at this outline, and both closed. No smaller outline and no area
recovery was tried.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Settings
     - Utilization
     - Global route
     - Setup, hold (ns)
     - Sign-off
   * - 1
     - release 2.1's settings with the outline (``core_width`` 2,786.88,
       ``core_height`` 661.50), a 120 um sample channel and ``utilization``
       0.65; release 2.1's spare plan
     - 65.1% at the floorplan, 69.2% routed
     - 53 gcell edges over the adjusted capacity before repair, 73 edges
       (75 tracks) after, all with free tracks; tightest area 89%
     - +0.888 and +0.066 at global route before repair, +0.985 and +0.058
       routed (the flow's estimate); 0 router violations
     - every check passed but the record, which had no row yet: setup
       +1.128, hold +0.080, skew 0.393, IR 0.073%, 15.175 mW, 816,279 um2
   * - 2
     - attempt 1 with the corrected spare plan and free loads on the
       configuration gates' leaves (``flow/settings_compact.tcl``)
     - 65.1% at the floorplan, 69.2% routed
     - 45 edges (46 tracks) before repair, 62 edges (64 tracks) after, all
       with free tracks; tightest area 90%
     - +0.926 and +0.035 before repair, +1.015 and +0.064 routed; 0 router
       violations
     - every check passed but the record: setup +1.144, hold +0.086, skew
       0.312, IR 0.058%, 15.260 mW, 816,600 um2; then recorded with
       ``--record`` (``runs/release_3.0.rst``)

The first attempt kept every setting of release 2.1 but the outline and the
channel, so that its result would show where the smaller core binds. The
floorplan picture of that attempt is ``runs/compact_attempt_1.png``. Global
routing found no overflow after the layer adjustments are given back, and
the worst edges lay in the south under the finger engine (2,275 um, 259 um)
rather than in the west column or at the SRAM pins. The sign-off's worst
setup path was an SRAM read, as in release 2.1
(``u_port1.u_sram.u_sram/A_DOUT[28]`` to ``u_port1.g_entry[0].value[28]``,
+1.128 ns), and its worst hold path a command input into the link's FIFO
(``cmd_data[31]`` to ``u_link.u_cmd_fifo.words[223]``, +0.080 ns). The
layout needed no fix, so the second attempt changed only what the spare
plan asked for.

The second attempt adds a spare cluster at the median place of the link,
of the report formatter and of the combiner's output queue, two NAND2 and
two NOR2 in each finger and queue cluster, the flops' clocks by domain
within 400 um, their resets on their domain's reset tree, and a free load
on every leaf of the parser's settings and working-copy gates. The tree
builder left six of those leaves full, which the flow split by a copy of
the leaf buffer on the same parent, and one whose parent was full too,
which gave one load to another leaf of the gate. Its worst global-routing
edge moved to the west column (446 um, 216 um), still under the capacity
that detailed routing can fill. Power rose from 15.175 to 15.260 mW, of
which the clock tree took 0.10 mW (3.538 to 3.635 mW), for the split
leaves, the flops' new branches and one more delay buffer on ``clk_fab``.
Attempt 2 is the derivative's layout.

Both attempts were built with four and with eight router threads, and the
stage databases came out byte for byte the same.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Compact, attempt 2
   * - die (um)
     - 3,160.32 x 790.02
     - 2,827.20 x 706.86
   * - die area (um2)
     - 2,496,716
     - 1,998,435
   * - utilization (%)
     - 55.2
     - 69.2
   * - cell area (um2)
     - 822,584
     - 816,600
   * - wire length (um)
     - 2,533,424
     - 2,366,199
   * - setup slack, slow corner (ns)
     - +1.010
     - +1.144
   * - hold slack, fast corner (ns)
     - +0.081
     - +0.086
   * - ``clk_core`` skew (ns)
     - 0.358
     - 0.312
   * - ``clk_core`` mean insertion, slow corner (ns)
     - 1.845
     - 1.985
   * - power on the workload (mW)
     - 15.092
     - 15.260

The figures are those of the sign-off runs (release 2.1's recorded run and
the derivative's runs above). The derivative's cell area is 6,000 um2
smaller than release 2.1's, mostly in repair and hold buffers, and its wire
length 7% shorter, but its clock power is 0.2 mW higher, because the clock
tree's insertion delay rose by 0.14 ns over the denser core.

Not run
-------

No outline smaller than 175 rows was laid out, and none of the area
recovery measures of the budget was needed or tried. The ends of the
adjusted global-routing capacity were read from the router's report, not
from a congestion picture.
