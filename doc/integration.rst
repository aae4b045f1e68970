Revelstoke-EACH integration notes
=================================

The modem ASIC carries three copies of ``revelstoke_each``, one for each
sector. Each copy is one hard block with its own four SRAMs, placed between
the downconverter on its north edge and the channel decoder on its south
edge. This note lists what the chip top must provide and what it receives.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``. The views come from the one routed database that the
sign-off run judged.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``revelstoke_each.gds``
     - merged with the kit's standard cells and SRAMs
   * - abstract
     - ``revelstoke_each.lef``
     - signal pins on Metal2 (north and south edges) and Metal3 (east and
       west edges), supply pins on TopMetal2, Metal1 to TopMetal1 blocked
       over the whole outline
   * - timing
     - ``revelstoke_each_<corner>.lib``
     - functional mode, one per corner, each written with only that corner
       loaded
   * - netlist
     - ``revelstoke_each.v``
     - final netlist with scan chains
   * - parasitics
     - ``revelstoke_each_<corner>.spef``
     - for flat timing at the chip top
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's own constraints, by mode
   * - pin order
     - ``pin_order.txt``
     - the edge and order of every port

The corners are those of the PDK: ``slow`` (1.08 V, 125 C), ``typ``
(1.20 V, 25 C) and ``fast`` (1.32 V, -40 C, with the SRAMs at -55 C). The
timing models are written from ``func.sdc`` without its
``set_driving_cell`` line, because a driving cell on the clock ports would
be counted into every arc. The case analysis of that mode holds
``scan_mode`` and ``scan_en`` at 0, so these two pins have no arcs.

The platform's extraction rules hold one nominal model. The typical SPEF is
that extraction, and the slow and fast files scale its capacitance by 1.12
and 0.88 (``*C_UNIT``), the spread that the block's sign-off uses at those
corners. The netlist leaves out fill and antenna cells, but the SPEF files
still name the antenna diodes. A reader warns about each diode's missing pin
and leaves out that short branch of the net (about 0.1 fF).

Supplies
--------

The block has one core supply (VDD, VSS). The straps end on TopMetal2 block
pins along the long edges. The SRAMs' array supply (``VDDARRAY!``) is joined
to VDD inside the block. The static IR drop inside the block is held to 3%
of the supply on each rail by its own sign-off. The chip grid's drop up to
the block pins adds to that figure, so the chip top must budget its own
share separately.

Clocks and resets
-----------------

``clk_core`` (117.96 MHz, 96 times the chip rate) enters on the north edge
through the sample channel, next to the sample pins, and must come from the
same card reference as the downconverter's sample clock. ``clk_fab``
(100 MHz) enters on the west edge with the command link and is asynchronous
to ``clk_core``. Both resets are asynchronous, active low, and may be
asserted or released in any order. Each is synchronized inside the block.
Both must be low together at power-up, and both clocks must run while
either reset is low and until the command link has reopened, because the
link's flush runs on both clocks (the specification gives the bounds).
The port budgets in the constraints count from the mean clock arrival at the
block's registers, so the chip-level clock tree must balance the block's
clock pins against the neighbours' registers with the block's insertion
delay in view.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - samples (``smp_*``)
     - north, sample channel
     - 3.8 ns input delay
   * - soft symbols (``sym_*``)
     - south, centre
     - 3.4 ns in and out
   * - commands and reports (``cmd_*``, ``rpt_*``)
     - west
     - 5.0 ns in and out, 20 fF load
   * - scan (``scan_*``)
     - east
     - a quarter of the 40 ns tester period

Every input is timed as driven by ``sg13g2_buf_4`` and every output into
10 fF unless listed otherwise.

Test
----

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In shift
mode both clock ports carry the tester clock, and ``scan_mode`` routes both
reset pins straight to the registers. Eight chains run from ``scan_in[k]``
to ``scan_out[k]``, balanced to within one flop. The one chain that passes
from ``clk_fab`` registers to ``clk_core`` registers does so through a
lockup latch. The SRAMs' BIST ports are tied inactive inside the block.
