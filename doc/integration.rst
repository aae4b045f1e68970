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
     - ``func_<corner>.sdc``, ``shift_<corner>.sdc``
     - the block's constraints of each mode with every value a plain
       number, one file per corner, port delays counted from the clock ports
   * - clock insertion
     - ``clock_insertion.rst``
     - earliest, latest and mean insertion delay of both clocks at every
       corner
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
The port budgets count from the mean insertion delay of the block's flops,
so the chip's clock tree must balance the neighbours' registers against the
block's clock pins with that delay in view.

Clock insertion delay
---------------------

The table gives the insertion delay of each clock from the input of the
driving cell that the constraints set on its port (``sg13g2_buf_4``) to
every register, latch and SRAM clock pin, with the hand-off SPEF of each
corner. Each sink's delay is taken midway between its early and late
arrival, where the 5% derates of the constraints cancel. The mean is taken
over the flops alone (7,755 of ``clk_core`` and 339 of ``clk_fab``), as the
port budgets count it. The SRAM clock pins are the earliest ``clk_core``
sinks and the lockup latch the latest ``clk_fab`` sink. The figures are from
``make handoff`` on the routed layout of ``2fe7c04``, which writes the same
table into ``clock_insertion.rst``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean of the flops (ns)
   * - ``clk_core``
     - slow
     - 1.451
     - 1.887
     - 1.753
   * - ``clk_core``
     - typ
     - 0.910
     - 1.181
     - 1.100
   * - ``clk_core``
     - fast
     - 0.612
     - 0.780
     - 0.728
   * - ``clk_fab``
     - slow
     - 1.918
     - 1.984
     - 1.931
   * - ``clk_fab``
     - typ
     - 1.189
     - 1.237
     - 1.204
   * - ``clk_fab``
     - fast
     - 0.795
     - 0.823
     - 0.802

The sign-off run at ``2fe7c04`` reports a mean of 1.812 ns for ``clk_core``
at the slow corner, from its own extraction. The chip reads the hand-off SPEF, so the
hand-off figures are the ones to balance against.

The downconverter launches the samples, and the decoder captures the soft
symbols and launches ``sym_ready``, on registers that the chip's tree clocks
from the same source as the block. Let t be the time at which the clock
reaches the input of the buffer that drives the block's ``clk_core`` pin, L
the mean insertion delay of the table, and t + L + e the time at which a
neighbouring register is clocked. The block's registers are clocked at
t + L on average, and its budgets assume e = 0. A sample reaches the
block's pin one clock-to-output and wire delay of the neighbour after
t + L + e, so that delay must be at most 3.8 ns - e for setup and at least
-e for hold. A soft symbol
leaves the block in time for the decoder if the wire and the decoder's setup
take at most 3.4 ns + e, and holds long enough if the wire's shortest delay
covers the decoder's hold time plus e.

The chip must therefore clock the downconverter's and the decoder's
registers one mean insertion delay after its clock reaches the buffer that
drives ``clk_core``, at every corner: 1.753 ns at the slow corner, 1.100 ns
at the typical corner and 0.728 ns at the fast one. A balancing delay made of
the chip's own tree buffers scales with the corners much as the block's tree
does. Whatever error e remains at a corner comes out of the neighbours'
budgets as above, and the chip's own timing of the block shows it directly.
The same holds for the card controller's registers on the command link
against ``clk_fab``, with the ``clk_fab`` means.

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

Hand-off constraints
--------------------

``make handoff`` writes the constraints of each mode at each corner
(``func_slow.sdc`` to ``shift_fast.sdc``) from the routed database with the
hand-off SPEF of that corner and the clocks propagated. Each file holds the
block's own constraints with every value resolved to a plain number: clocks
with their period and waveform, uncertainty, any transition limits, derates,
case analysis, driving cells and loads, port delays, and the max-delay and
false-path exceptions with their reasons as comments. No sign-off
installation is needed to read them.

The block's own constraints count each port budget from a register of the
built tree. The hand-off files count every port delay from the clock edge at
the clock port instead, and carry the mean insertion delay L of their
corner. An input delay is the budget plus L and an output delay the budget
less L, so at the slow corner the sample budget of 3.8 ns becomes an input
delay of 5.553 ns and the soft-symbol output budget of 3.4 ns an output
delay of 1.647 ns. The first lines of each file give the two means. Because L
at the fast corner is less than half of L at the slow corner, the chip top
must read the file of the corner that it analyses:

* ``func_slow.sdc`` for setup at the slow corner, which binds the budgets,
* ``func_fast.sdc`` for hold at the fast corner,
* ``func_typ.sdc`` for timing and power at the typical corner,
* ``shift_slow.sdc``, ``shift_typ.sdc`` and ``shift_fast.sdc`` alike for the
  scan shift.

Each file sets the block's two clocks as propagated, because its port
delays hold the block's tree. ``make check-handoff`` reads every file back
in a fresh timer, with the hand-off netlist and SPEF and, for the functional
mode, with the timing models (``runs/handoff_constraints.rst``).
Two differences against the block's sign-off matter at the top.

* The block's own constraints take the reference register's late arrival on
  the max side and its early arrival on the min side. The hand-off counts
  from the mean itself, so its input slacks read about 0.11 ns higher at the
  slow corner and 0.05 ns higher at the fast corner than in the block's own
  constraints, and its output slacks as much lower.
* The timing models hold the block's clock insertion inside their arcs. The
  reset pins and the paths from the scan inputs to ``clk_fab`` flops are
  bounded by ``set_max_delay -ignore_clock_latency``, which cannot take a
  latency out of a model's arc. Through a model these paths read up to one
  insertion delay too well (1.57 ns at the slow corner), so the chip must
  time those bounds with the netlist.

Test
----

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In shift
mode both clock ports carry the tester clock, and ``scan_mode`` routes both
reset pins straight to the registers. Eight chains run from ``scan_in[k]``
to ``scan_out[k]``, balanced to within one flop. The one chain that passes
from ``clk_fab`` registers to ``clk_core`` registers does so through a
lockup latch. The SRAMs' BIST ports are tied inactive inside the block.
