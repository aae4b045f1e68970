Revelstoke-EACH integration notes
=================================

The modem ASIC carries three copies of ``revelstoke_each``, one for each
sector. Each copy is one hard block with its own four SRAMs, placed between
the downconverter on its north edge and the channel decoder on its south
edge. This note lists what the chip top must provide and what it receives.

Release 4.1
-----------

Release 4.1 mends the link's fabric reset in the RTL that both hand-offs
share, and lays out release 2.1's block and the compact derivative anew on
the same outlines, pins, pin order and supply pins. At the ports:

* A card controller that shares ``rst_fab_n`` may clear ``cmd_valid``,
  ``cmd_data`` and ``rpt_ready`` at once as the pin falls, at any phase of
  ``clk_fab``, as a controller whose registers take the pin as an
  asynchronous reset does. Release 4.0 asked for them to change only at
  ``clk_fab`` edges; that rule is withdrawn. No command word that the
  controller did not offer, or offered at the edge that meets the fall,
  takes effect, and no report word is handed out from the fall until the
  link has reopened.
* The core side now closes within four ``clk_core`` edges of the time either
  reset pin falls, ahead of the flush handshake. Command words that were
  taken before the reset and that the parser has not read by then are lost
  with the command FIFO, as the interface already allowed for a packet
  whole in the FIFO. The closing and reopening bounds at the ports are
  unchanged.

Every layer of each GDS, the netlists, SPEF, timing models, constraints with
their resolved budgets, clock insertion delays and scan listings change, and
the chip replaces them all and regenerates its scan patterns, as for
release 4.0.

Release 4.0
-----------

Release 4.0 mends faults of the RTL that both hand-offs share, and lays out
release 2.1's block ``revelstoke_each`` and the compact derivative anew. Two
things change at the ports:

* The short I and Q codes are the cdma2000 pilot sequences of 32,768 chips,
  with the zero inserted after the run of 14 zeros. An attempt's short-code
  state (word w7) of 0 names that inserted chip, and every other state keeps
  its meaning, so a controller that computes the states as before needs no
  change, and one that placed a window across the inserted chip gets the
  mobile's full energy there.
* After a core reset no command word taken before it, or at the three
  ``clk_fab`` edges after it, takes effect, in every phase of the link's
  flush. The interface's closing and reopening bounds are unchanged.

The block keeps release 2.0's outline, pins and their order, supply pins and
spare plan (44 clusters, all free), and the derivative keeps release 3.0's,
so the chips' floorplans, their routing over the blocks and their power
grids stay as they were. Every layer of each GDS, the netlists, SPEF,
timing models, constraints with their resolved budgets, clock insertion
delays and scan listings change, and the chip replaces them all and
regenerates its scan patterns. Both grades of the derivative still read one
layout.

Faster grade of the compact derivative (release 3.1)
----------------------------------------------------

The next modem ASIC serves two card revisions from one die. The reference of
today's card gives the block 117.96 MHz (8.477 ns, 96 core cycles a chip),
and that of the new card 122.88 MHz (8.138 ns, 100 core cycles a chip). The
compact derivative is signed off at both clocks on the same GDS, as two
grades of one layout:

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - ``clk_core``
     - Power workload
   * - 117.96 MHz
     - ``revelstoke_each_compact``
     - 8.477 ns
     - ``workload``, a sample instant every 48 cycles
   * - 122.88 MHz
     - ``revelstoke_each_compact_x100``
     - 8.138 ns
     - ``workload_x100``, the same frames with an instant every 50 cycles

The layout is release 3.0's, unchanged: its routed DEF is byte for byte
release 3.0's, so the die, the pins and their order, the supply pins, the
scan chains, the spare cells and the clock insertion delays of Compact
derivative (release 3.0) hold for both grades. The chip keeps release 3.0's
GDS, LEF, netlist and SPEF, and takes for the faster grade only its
constraints and timing models.

.. list-table::
   :header-rows: 1

   * - View
     - 117.96 MHz
     - 122.88 MHz
   * - layout, abstract, netlist, parasitics, clock insertion, pin order,
       supply pins, scan chains
     - the derivative's views in ``build/compact/handoff``
     - the same files
   * - timing
     - ``revelstoke_each_compact_<corner>.lib``,
       ``revelstoke_each_compact_test_<corner>.lib``
     - ``x100/revelstoke_each_compact_x100_<corner>.lib``,
       ``x100/revelstoke_each_compact_x100_test_<corner>.lib``
   * - constraints and bounds
     - ``func_<corner>.sdc``, ``test_<corner>.sdc``, ``shift_<corner>.sdc``,
       ``bounds_<corner>.sdc``, ``check_bounds.tcl``
     - the same names in ``x100/``

The faster grade's functional constraints differ from the 117.96 MHz ones in
the core period and in what follows it: the bound of the crossings and reset
pins (8.138 ns) and the scan ports' budget of a quarter period in functional
mode. The port budgets in ns (3.8 ns samples, 3.4 ns symbols, 5.0 ns link),
the fabric clock and the shift mode at 25 MHz are the same at both grades.
``make handoff-x100`` writes the grade's files and ``make check-handoff-x100``
reads them back; ``runs/handoff_manifest_3.1.rst`` lists both grades'
views against release 3.0's.

In release 4.0 the faster grade takes 15.400 mW on its workload at the
typical corner, against 15.260 mW for the 117.96 MHz grade on ``workload``;
both are within the card's 15.5 mW for the block. The rise is in what is clocked every
cycle, mainly the clock tree above the gates (``runs/power_grades.rst``). At
that power the static IR drop is 0.071% by the sign-off, and
``make ir-feed-x100`` gives 0.202% on VDD and 0.185% on VSS with every
supply shape fed at both ends, within the block's 0.24% share of Supplies.
The margins that the chip's fill may use up at 122.88 MHz are setup
+0.645 ns at the slow corner and hold +0.088 ns at the fast corner. The
skew and the mean insertion delays are the layout's and do not depend on
the grade (0.420 ns slow by ``make check-skew``; insertion table below).

To use the faster grade, the chip changes its constraints and timing models
to the grade's files, and its own clock plan to 8.138 ns. Nothing else in
the chip's database changes.

Compact derivative (release 3.0)
--------------------------------

The next modem ASIC takes the compact derivative ``revelstoke_each_compact``,
which is release 2.1's RTL and synthesized netlist laid out anew on a die of
2,827.20 x 706.86 um (1,998,435 um2, 3.9997:1) for that chip's slot of at
most 2,000,000 um2 at 4:1 (specification, Compact derivative). Its function,
ports, port budgets, clocks, resets and test modes are release 2.1's, and
so are the sections of this note on ports, budgets, clocks, resets, routing
over the block and fill. Release 2.1 stays the hand-off of the current ASIC,
and nothing in its views changes.

The signal pins keep release 2.1's edges, order and layers
(``pin_order.txt``, 136 pins on four segments), but sit on the smaller
outline. The sample pins, ``clk_core`` and ``rst_core_n`` enter through the
sample channel on the north edge, between x 1,916.92 and 2,007.24 um from
the west edge. The soft-symbol pins are at the centre of the south edge, the
command link on the west edge and the scan ports on the east edge. The
chip's floorplan must therefore take the derivative's LEF.

``make handoff-compact`` builds the views from the routed database that its
sign-off run judged into ``build/compact/handoff``, and
``make handoff-manifest-compact`` gives their checksums with the faster
grade's (``runs/handoff_manifest_compact.rst``; release 3.2's in
``runs/handoff_manifest_compact_3.2.rst``, release 3.1's in
``runs/handoff_manifest_3.1.rst`` and release 3.0's in
``runs/handoff_manifest_3.0.rst``). The files are named for the
derivative, but the module inside the netlist, the LEF macro and the
Liberty cell stay ``revelstoke_each``, so the chip instantiates it as
before. The corners and the contents of each view are those of Hand-off
views.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``revelstoke_each_compact.gds``
   * - abstract
     - ``revelstoke_each_compact.lef``
   * - timing
     - ``revelstoke_each_compact_<corner>.lib``,
       ``revelstoke_each_compact_test_<corner>.lib``
   * - netlist
     - ``revelstoke_each_compact.v``
   * - parasitics
     - ``revelstoke_each_compact_<corner>.spef``
   * - constraints
     - ``func_<corner>.sdc``, ``test_<corner>.sdc``, ``shift_<corner>.sdc``
   * - bounds
     - ``bounds_<corner>.sdc``, ``check_bounds.tcl``
   * - clock insertion
     - ``clock_insertion.rst``
   * - pin order
     - ``pin_order.txt``
   * - supply pins
     - ``revelstoke_each_compact_supply_pins.txt``
   * - scan chains
     - ``revelstoke_each_compact_scan.txt``

The chip balances the neighbours' registers against the derivative's
mean insertion delays, not the block's. They are measured as in Clock
insertion delay, from ``make handoff-compact``
(``build/compact/handoff/clock_insertion.rst``) on release 4.0's layout in
the clean build of ``1720e03``, and lie up to 0.155 ns above the block's:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean of the flops (ns)
     - Block mean (ns)
   * - ``clk_core``
     - slow
     - 1.561
     - 1.999
     - 1.890
     - 1.820
   * - ``clk_core``
     - typ
     - 0.978
     - 1.243
     - 1.172
     - 1.132
   * - ``clk_core``
     - fast
     - 0.650
     - 0.815
     - 0.762
     - 0.741
   * - ``clk_fab``
     - slow
     - 1.940
     - 2.045
     - 2.028
     - 1.873
   * - ``clk_fab``
     - typ
     - 1.200
     - 1.265
     - 1.254
     - 1.160
   * - ``clk_fab``
     - fast
     - 0.798
     - 0.836
     - 0.828
     - 0.768

The hand-off constraints are written from the derivative's routed database
with these means, so an input delay at the slow corner is the budget plus
1.890 ns. ``make check-handoff-compact`` reads every file back. The margins
that the chip's fill may use up are those of the derivative's sign-off:
setup +0.984 ns at the slow corner, and hold +0.088 ns at the fast corner in
both modes.

The supply pins are TopMetal2 shapes as in Supplies, on the derivative's
outline (``revelstoke_each_compact_supply_pins.txt``). Every shape runs from
3.66 um inside the west edge to 3.66 um inside the east edge (10.66 um for
the sides of the VSS ring):

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes
     - Width (um)
     - Centres (um)
     - Ends (um)
   * - VDD
     - 10 straps
     - 3.00
     - 83.16 to 627.48, pitch 60.48
     - 3.66 and 2,823.54
   * - VDD
     - 2 ring sides
     - 5.00
     - 8.68 and 698.18
     - 3.66 and 2,823.54
   * - VSS
     - 11 straps
     - 3.00
     - 52.92 to 657.72, pitch 60.48
     - 3.66 and 2,823.54
   * - VSS
     - 2 ring sides
     - 5.00
     - 15.68 and 691.18
     - 10.66 and 2,816.54

The derivative takes 15.260 mW on the workload at the typical corner in its
sign-off run of release 4.0, against the block's 15.200 mW. Its static IR
drop is 0.070% by the sign-off with the pin shapes held along their whole
length. Fed at both ends of every shape, ``make ir-feed-compact`` gives
0.199% on VDD and 0.183% on VSS, against the block's 0.185% on VDD. Both lie within the 0.24% share of the 3%
that Supplies gives the block, so the chip grid keeps its 2.76% when it
joins both ends of every shape.

The spare cells follow the plan of the specification (Compact derivative,
Spare cells): 47 clusters, with two NAND2 and two NOR2 in each finger and
queue cluster, and one cluster each beside the link, the report formatter
and the combiner's output queue. No spare flop has a tie-high cell. Each
takes its domain's reset from a leaf of that reset's tree and its clock from
a rarely open gate of its domain, and the link cluster's flop is on
``clk_fab``. A change that uses a spare flop therefore connects only its D
and Q. ``make spare-listing-compact`` writes the names, places, clocks and
resets of every cluster into ``doc/spares_compact.rst``, whose clusters are
all free.

The scan chains are the derivative's own. Its 8,188 flops, the 47 spare
flops included, lie on eight chains of 1,023 and 1,024, and the one lockup
latch follows the 345 ``clk_fab`` flops of chain 1
(``revelstoke_each_compact_scan.txt``). The chip must generate the
derivative's test patterns from its own netlist and scan listing. Release
2.1's patterns do not apply to it.

Release 2.1
-----------

Release 2.1 adds a configuration bit that selects the soft-symbol range -127
to 127 for the channel decoder of the next card revision (address 3 bit 8,
interface specification, Configuration registers). At its reset value 0 the
block behaves as release 2.0. The change is a metal-only ECO on the release
2.0 layout: 17 of its spare cells are connected with new wires and vias on
Metal1 to Metal5, and no cell is added, removed, moved or resized. The
outline, the pins and their order, the supply pins and the LEF are those of
release 2.0, so the chip's floorplan, its routing over the block and its
power grid stay as they were.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.0
     - What the chip does
   * - ``pin_order.txt``, ``revelstoke_each_supply_pins.txt``,
       ``revelstoke_each.lef``, ``revelstoke_each_scan.txt``
     - identical, the LEF's antenna figures included
     - nothing
   * - ``revelstoke_each.gds``
     - Metal1 to Metal5 and Via1 to Via4 changed; every other layer
       identical, the base layers and TopVia1, TopMetal1, TopVia2 and
       TopMetal2 included
     - orders new masks for the nine routing layers only, and replaces the
       GDS in the merge
   * - ``revelstoke_each.v``, SPEF of each corner
     - changed (the spare cells' connections)
     - replaces them in LVS and flat timing
   * - ``revelstoke_each_<corner>.lib``, ``func_slow.sdc``,
       ``func_typ.sdc``, ``shift_slow.sdc``, ``clock_insertion.rst``
     - changed: the mean insertion delay of ``clk_core`` at the slow corner
       is 1.804 ns against 1.803 ns; the other corners and ``clk_fab`` are
       unchanged
     - replaces them; the balancing of the neighbours' clocks stays
   * - scan test patterns
     - the chains, their order and the listing are release 2.0's, but the
       two spare flops that became the range bit's working copy and setting
       no longer capture their own output, and the registers behind the
       symbol's bit 0 and the saturation flag capture new logic
     - regenerates the patterns; release 2.0's patterns fail good dies

A card controller that drives the new decoder writes address 3 bit 8 to 1
after every core reset, which returns it to 0. The scale shift r shares
address 3, so every write of r carries the range bit as well.
``runs/handoff_manifest_2.1.rst`` gives each view's checksum and its
comparison with release 2.0, the GDS layer by layer, and
``runs/handoff_manifest_3.2.rst`` the release 3.2 views against release 2.1's.

Release 2.0
-----------

Release 2.0 lowers the block's workload power from 18.27 mW to 15.09 mW
with clock enables and a new clock tree, on a new layout. The outline, the
signal pins with their layers and order, and the supply pins are those of
release 1.2, so the chip's floorplan, its routing over the block and its
power grid stay as they were. Every view but the pin order and the supply
pins changes:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
     - What the chip does
   * - ``pin_order.txt``, ``revelstoke_each_supply_pins.txt``
     - identical
     - nothing
   * - ``revelstoke_each.lef``
     - outline, site, pins with their shapes, layers and order identical,
       obstructions identical; the pins' antenna figures, which follow the
       wiring behind each pin, changed
     - replace it, and run the chip's antenna check with it
   * - ``revelstoke_each.gds``, ``revelstoke_each.v``, SPEF of each corner
     - changed (new placement and routing)
     - replace them in the GDS merge, LVS and flat timing
   * - ``revelstoke_each_<corner>.lib``, ``func_<corner>.sdc``,
       ``shift_<corner>.sdc``, ``clock_insertion.rst``
     - changed: the mean insertion delays stay within 0.04 ns of release
       1.2's at every corner (Clock insertion delay)
     - replace them, and move the balancing delay of the neighbours' clocks
       by the difference
   * - ``revelstoke_each_scan.txt``
     - changed: 8,171 flops, the 44 spare flops included, on chains of
       1,021 and 1,022
     - regenerate the test patterns

``runs/handoff_manifest_2.0.rst`` gives each view's checksum and its
comparison with release 1.2.

Spare cells
-----------

The block's layout holds 44 clusters of spare cells for metal-only changes,
24 in the lane band, 4 south of the sample channel and 16 over the finger
engine, placed by release 2.0's plan. In release 4.0's layout all 220 spare
gates and flops are free.
Each cluster has an ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1`` beside one ``sg13g2_tielo`` and
one ``sg13g2_tiehi``. The gate inputs are on the tie-low cell. The flop's
reset is on the tie-high cell, its data input on its own output, and its
clock on the branch of the nearest lane dump, capture slot or finger bank
clock gate. The flops are on the scan chains, so a change that uses one must
keep its scan input and output.

A metal-only change cuts the tie net of a spare gate's input and the
output's free end, and connects them to the nets of the change with new
wires and vias. A spare flop is taken off its hold loop and, where it needs
another clock, moved to the branch of another gate. The names, places and use
below are the release 4.0 layout's (``make spare-listing``), written by
``scripts/spare_listing.py``:

.. include:: spares.rst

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
       west edges), supply pins on TopMetal2, Metal1 to TopMetal2 blocked
       over the whole outline but for the supply openings on TopMetal2
       (Supplies)
   * - timing
     - ``revelstoke_each_<corner>.lib``, ``revelstoke_each_test_<corner>.lib``
     - functional and test mode, one per corner, each written with only that
       corner loaded
   * - netlist
     - ``revelstoke_each.v``
     - final netlist with scan chains
   * - parasitics
     - ``revelstoke_each_<corner>.spef``
     - for flat timing at the chip top
   * - constraints
     - ``func_<corner>.sdc``, ``test_<corner>.sdc``, ``shift_<corner>.sdc``
     - the block's constraints of each mode with every value a plain
       number, one file per corner, port delays counted from the clock ports
   * - bounds
     - ``bounds_<corner>.sdc``, ``check_bounds.tcl``
     - the bounded pins that the models leave out, and the script that times
       them on the netlist and SPEF for each copy
   * - clock insertion
     - ``clock_insertion.rst``
     - earliest, latest and mean insertion delay of both clocks at every
       corner
   * - pin order
     - ``pin_order.txt``
     - the edge and order of every port
   * - supply pins
     - ``revelstoke_each_supply_pins.txt``
     - every supply pin shape with its layer, width and ends
   * - scan chains
     - ``revelstoke_each_scan.txt``
     - each chain's ports, length, clock domains and lockup latch

The corners are those of the PDK: ``slow`` (1.08 V, 125 C), ``typ``
(1.20 V, 25 C) and ``fast`` (1.32 V, -40 C, with the SRAMs at -55 C).

Timing models
~~~~~~~~~~~~~

The models, the hand-off constraints and every check of them read the cell
library at the revision that the block's sign-off reads: the layout
platform's copy of ``sg13g2_stdcell``, revision 0.1.3, with the kit's SRAM
views. The kit's own copy is revision 0.1.4. A chip that times the block on
another revision must allow for the difference, which reaches 0.144 ns on
one traced path of the block (``runs/handoff_models.rst`` gives the whole
block's timing on both revisions).

.. list-table::
   :header-rows: 1

   * - Mode
     - Models
     - Constraints
     - Held
   * - functional
     - ``<grade>_<corner>.lib``
     - ``func_<corner>.sdc``
     - ``scan_mode`` and ``scan_en`` at 0, so these two pins have no arcs
   * - test
     - ``<grade>_test_<corner>.lib``
     - ``test_<corner>.sdc``
     - ``scan_mode`` at 1, both clocks at 25 MHz; ``scan_en`` is free, so
       shift and capture are both timed

Each model is written from the block's constraints of its mode without
their ``set_driving_cell`` line, because a driving cell on the clock ports
would be counted into every arc. In functional mode the reset pins and the
scan input whose chain starts on ``clk_fab`` flops (``scan_in[2]``, and
``scan_in[1]`` in the derivative) have no arc, because their paths are
bounded with ``-ignore_clock_latency`` (Hand-off constraints). The test-mode
models add 45 ps to the setup and 75 ps to the hold of ``scan_en``, which the
models without them read up to 40 ps and 61 ps better than the netlist
(specification, Hand-off timing views).

The chip may present these transitions at the block's pins at every corner,
which the models' tables hold (0 to about 1.0 ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Largest transition
   * - data inputs
     - 0.64 ns
   * - ``clk_core``, ``clk_fab``
     - 0.30 ns, the block's own clock transition limit

``make check-handoff`` compares every model with the hand-off netlist and
SPEF under the hand-off constraints, pin by pin, at 0.02 ns and at the
largest transitions of the table. No pin reads more than 8 ps better through
a model than through the netlist, and none more than 0.1 ns worse
(``runs/handoff_models.rst``). With a driver and a top wire on the pin, the
setup of ``scan_en`` in test mode reads up to 116 ps worse through the
models than flat at the slow corner (Three-copy test top). That is the
margin above and the lumped load that the model shows the driver. It costs
the chip nothing it could use, because the setup slack of ``scan_en`` at the
tester rate is above 25 ns.

The platform's extraction rules hold one nominal model. The typical SPEF is
that extraction, and the slow and fast files scale its capacitance by 1.12
and 0.88 (``*C_UNIT``), the spread that the block's sign-off uses at those
corners. The netlist leaves out fill and antenna cells, but the SPEF files
still name the antenna diodes. A reader warns about each diode's missing pin
and leaves out that short branch of the net (about 0.1 fF).

Supplies
--------

The block has one core supply (VDD, VSS). The SRAMs' array supply
(``VDDARRAY!``) is joined to VDD inside the block. Every supply pin is a
horizontal TopMetal2 shape that runs the length of the block, from 3.66 um
inside the west edge to 3.66 um inside the east edge (10.66 um for the sides
of the VSS ring). The pins are the TopMetal2 straps of the block's grid and the long
sides of its ring, and the VDD and VSS straps alternate every 30.24 um. In
the table, centres are heights above the bottom edge of the outline and ends
are distances from its west edge. The table is from the routed layout at
``25f03d4``, whose supply pins releases 1.1 to 2.0 keep unchanged, and
``make handoff`` lists every shape in
``revelstoke_each_supply_pins.txt``.

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes
     - Width (um)
     - Centres (um)
     - Ends (um)
   * - VDD
     - 12 straps
     - 3.00
     - 83.16 to 748.44, pitch 60.48
     - 3.66 and 3,156.66
   * - VDD
     - 2 ring sides
     - 5.00
     - 8.68 and 781.34
     - 3.66 and 3,156.66
   * - VSS
     - 12 straps
     - 3.00
     - 52.92 to 718.20, pitch 60.48
     - 3.66 and 3,156.66
   * - VSS
     - 2 ring sides
     - 5.00
     - 15.68 and 774.34
     - 10.66 and 3,149.66

In the sign-off run of release 4.0's layout the block takes 15.20 mW on the
workload at the typical corner (1.20 V, 25 C), which is the corner of that
power figure. The average supply current is therefore
15.20 mW / 1.20 V = 12.67 mA. Release 2.1 took 15.09 mW, and releases 1.1
and 1.2 18.27 mW.

No routing layer lies above TopMetal2, and the abstract blocks TopMetal2
over the outline but for one opening at each supply pin shape. The opening
is the shape and the strip from each of its ends to the west and east edges,
grown by the TopMetal2 spacing of 2.00 um (TM2.b) on each side, so 7.00 um
across at a strap and 9.00 um at a ring side. The ring sides of VDD and VSS
lie 2.00 um apart, and their openings merge into one of 16.00 um. The chip
joins each shape with a TopMetal2 strap of the shape's width, which comes in
from outside the outline along the strip and ends on the end of the shape.
``make check-supply-strips`` shows on the GDS that each opening holds no
TopMetal2 but the shape's own, and that the LEF opens exactly these regions.
No other layer is opened, because the strap needs no via to meet the shape,
and the block's TopMetal1 ring lies under the strips of the VSS ring sides.
A test top with three copies joins every shape at both ends this way
(Three-copy test top).

The static IR drop from the chip's supply to any cell may be at most 3% of
the supply on each rail. The drops of the chip grid and of the block add, so
the 3% is shared between them. The sign-off's own figure holds every pin
shape at the supply along its whole length, which no chip strap can do, so
that figure is a lower bound. The block's drop was therefore also analysed
with the power of every instance from the sign-off run and the supply fed
only at the ends of the pin shapes, where a chip strap can reach them, both
by ``make ir-feed`` and by the sign-off's ir check with those points as its
sources. The figures are from the release layout (``10d6c96``), and
``runs/ir_feed.rst`` records the runs.

.. list-table::
   :header-rows: 1

   * - Feed of the pin shapes
     - Analysis
     - VDD
     - VSS
   * - whole length, held at the supply
     - sign-off
     - 0.066% (0.79 mV)
     - 0.057% (0.68 mV)
   * - both ends of every shape
     - sign-off
     - 0.194% (2.33 mV)
     - 0.184% (2.21 mV)
   * - both ends of every shape
     - ``make ir-feed``
     - 0.236% (2.83 mV)
     - 0.226% (2.71 mV)
   * - west end of every shape only
     - sign-off
     - 0.592% (7.11 mV)
     - 0.577% (6.92 mV)
   * - west end of every shape only
     - ``make ir-feed``
     - 0.723% (8.68 mV)
     - 0.699% (8.38 mV)

``make ir-feed`` reads about 1.2 times the sign-off's drop for every feed,
and the cause of that difference has not been found. The block's share is
therefore taken from the larger figures. On release 4.0's layout, at its
lower power, ``make ir-feed`` gives 0.185% (both ends) and 0.591% (west end
only) on VDD, and the sign-off 0.053% along the whole length. The share below keeps the release 1.0 figures, which are the
larger ones. With both ends of all 14 VDD and 14 VSS pin shapes joined, the
block takes 0.24% of the supply and leaves 2.76% (33.1 mV at 1.20 V) to the
chip grid on each rail, measured at the ends of the pin shapes. A chip that
joins the shapes at one end only leaves itself 2.27%, and any other feed
needs the analysis again.

Metal fill and density
----------------------

The block is delivered without metal fill. Its GDS holds no fill shapes on
any layer, and the PDK's density rules have not been run on it. The chip's
fill must cover the block on every layer that the PDK fills, front-end
layers and Metal1 to TopMetal2 alike.

Fill is left to the chip because it must be balanced with the chip around
the block, and because the density windows of the rules straddle the
block's edges, so the block cannot be judged alone. The abstract blocks Metal1
to TopMetal2 over the whole outline, so a fill step that works on the
abstract puts nothing over the block. The fill over it must be made on the
merged GDS, where the block's own shapes keep it at the PDK's spacing.

Fill next to signal wires adds capacitance that neither the block's SPEF
views nor its sign-off contain. The chip's timing of the block must
therefore come from an extraction of the filled layout. The margins that
the fill may use up are those of the release 2.0 sign-off: setup +1.010 ns
at the slow corner, and hold +0.081 ns in functional mode and +0.081 ns in
shift mode at the fast corner.

Routing over the block
----------------------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so chip signals must be routed around the block. Inside the block,
signals use Metal1 to Metal5 only, and TopMetal1 and TopMetal2 carry only
the power straps and ring. The TopMetal1 straps run north to south and the
TopMetal2 straps east to west, both 3 um wide with VDD and VSS alternating
every 30.24 um, which leaves 27.24 um between neighbouring straps. Chip
wires could cross there only with an abstract that blocks the straps alone,
and with the block's timing checked again, because the coupling of its
Metal5 wires to wires above was not part of its sign-off.

Clocks and resets
-----------------

``clk_core`` (117.96 MHz, 96 times the chip rate) enters on the north edge
through the sample channel, next to the sample pins, and must come from the
same card reference as the downconverter's sample clock. ``clk_fab``
(100 MHz) enters on the west edge with the command link and is asynchronous
to ``clk_core``. Both resets are asynchronous, active low, and may be
asserted or released in any order. Each is synchronized inside the block.
The soft-symbol outputs change at once when ``rst_core_n`` falls, so the
channel decoder must be reset with ``rst_core_n``, as the card controller
shares ``rst_fab_n``.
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
over the flops alone (of 7,845 ``clk_core`` sinks, the spare flops and four
SRAM clock pins among them, and 345 of ``clk_fab``), as the port budgets
count it. The SRAM clock pins are among the earliest ``clk_core`` sinks. The
figures are from ``make handoff`` on release 4.0's layout in the clean build
of ``1720e03``, which writes the same table into ``clock_insertion.rst``,
and the last column gives release 2.1's mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean of the flops (ns)
     - Release 2.1 mean (ns)
   * - ``clk_core``
     - slow
     - 1.557
     - 1.940
     - 1.820
     - 1.804
   * - ``clk_core``
     - typ
     - 0.966
     - 1.206
     - 1.132
     - 1.118
   * - ``clk_core``
     - fast
     - 0.632
     - 0.784
     - 0.741
     - 0.726
   * - ``clk_fab``
     - slow
     - 1.801
     - 1.906
     - 1.873
     - 1.936
   * - ``clk_fab``
     - typ
     - 1.116
     - 1.178
     - 1.160
     - 1.201
   * - ``clk_fab``
     - fast
     - 0.736
     - 0.779
     - 0.768
     - 0.800

The sign-off run of the release layout reported a mean of 1.874 ns for
``clk_core`` at the slow corner, from its own extraction and reference. The
chip reads the hand-off SPEF, so the hand-off figures are the ones to
balance against.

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
drives ``clk_core``, at every corner: 1.820 ns at the slow corner, 1.132 ns
at the typical corner and 0.741 ns at the fast one. A balancing delay made of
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
(``func_slow.sdc`` to ``test_fast.sdc``) from the routed database with the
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
delay of 5.613 ns and the soft-symbol output budget of 3.4 ns an output
delay of 1.587 ns. The first lines of each file give the two means. Because L
at the fast corner is less than half of L at the slow corner, the chip top
must read the file of the corner that it analyses:

* ``func_slow.sdc`` for setup at the slow corner, which binds the budgets,
* ``func_fast.sdc`` for hold at the fast corner,
* ``func_typ.sdc`` for timing and power at the typical corner,
* ``test_slow.sdc``, ``test_typ.sdc`` and ``test_fast.sdc`` alike for the
  test mode, with the test-mode models. They are the block's shift
  constraints with ``scan_en`` left free, so they time shift, capture and
  the paths from ``scan_en``.
* ``shift_<corner>.sdc`` hold ``scan_en`` at 1 as well, as the block's own
  shift mode does, and time the shift alone.

Each file sets the block's two clocks as propagated, because its port
delays hold the block's tree. ``make check-handoff`` reads every file back
in a fresh timer with the hand-off netlist and SPEF, beside the block's own
constraints (``runs/handoff_constraints.rst``), and compares the timing
models with the netlist pin by pin (Timing models). Two differences against
the block's sign-off matter at the top.

* The block's own constraints take the reference register's late arrival on
  the max side and its early arrival on the min side. The hand-off counts
  from the mean itself, so its input slacks read about 0.11 ns higher at the
  slow corner and 0.05 ns higher at the fast corner than in the block's own
  constraints, and its output slacks as much lower.
* The timing models hold the block's clock insertion inside their arcs, so
  a bound set with ``set_max_delay -ignore_clock_latency`` cannot be carried
  by an arc. In functional mode the reset pins and one scan input have only
  such paths, and the models give them no arc. ``bounds_<corner>.sdc`` holds
  their bounds, one core period of the grade (8.477 ns, 8.138 ns at the
  faster grade), and ``check_bounds.tcl`` times them on the hand-off netlist
  and the corner's SPEF once for every copy, with the transition that the
  chip gives each of these pins in that copy. The script names its inputs in
  its first lines and fails if a bound is missed. With 0.64 ns at the pins,
  the worst slacks of the bounds at the slow corner are:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 2.1 (ns)
     - Derivative, 117.96 MHz (ns)
     - Derivative, 122.88 MHz (ns)
   * - ``rst_core_n``
     - +3.900
     - +4.525
     - +4.186
   * - ``rst_fab_n``
     - +7.152
     - +7.200
     - +6.861
   * - ``scan_in[2]``, ``scan_in[1]`` in the derivative
     - +3.396
     - +2.983
     - +2.729

Test
----

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In shift
mode both clock ports carry the tester clock, and ``scan_mode`` routes both
reset pins straight to the registers. The SRAMs' BIST ports are tied
inactive inside the block.

``scan_en`` reaches the scan enables of about 8,200 scan flops, and nothing
else, through a repeater midway on the wire from its pin and then its own
buffer tree. Its pin carries 0.11 pF (0.12 pF in the derivative). The test enable of every clock gate is on ``scan_mode``, so every
gate is held open for the whole of test mode, in capture as in shift, and a
capture procedure or ATPG setup needs no gate enable from ``scan_en``. The
block's sign-off holds it constant in both of its modes, so only the test
mode of the hand-off times it (``test_<corner>.sdc`` and the test-mode
models). Its worst slacks on the hand-off netlist at the tester rate, with
0.02 to 0.64 ns at the pin, are (``make check-handoff``, clean build of
``1720e03``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Block setup (ns)
     - Block hold (ns)
     - Derivative setup (ns)
     - Derivative hold (ns)
   * - slow
     - +26.148
     - +2.048
     - +25.969
     - +1.960
   * - typ
     - +27.525
     - +1.203
     - +27.433
     - +1.147
   * - fast
     - +28.314
     - +0.737
     - +28.275
     - +0.693

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, balanced to within
one flop, and none of them inverts. The 44 spare flops are on the chains.
The table is from release 4.0's layout of the block (8,185 scan flops). ``make handoff`` writes the same
listing from the routed database into ``revelstoke_each_scan.txt``, and
fails if any chain cannot be traced from its scan input to its scan output.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Clock domains from scan in
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,023
     - ``clk_core``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,023
     - ``clk_core``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,023
     - ``clk_fab`` (344 flops), lockup latch, ``clk_core`` (679 flops)
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,023
     - ``clk_core``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,023
     - ``clk_core``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,023
     - ``clk_core``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,023
     - ``clk_core``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,024
     - ``clk_core``

Chain 2 is the only one that passes from one clock to the other. Its
lockup latch ``scan_lockup_1`` (``sg13g2_dllrq_1``) follows the 344th flop,
between ``u_link.u_cmd_fifo.words[193]$_DFF_PN0_`` in ``clk_fab`` and
``u_link.u_flush.u_flush_request_sync.stage1$_DFF_PN0_`` in ``clk_core``. The latch is
open while ``clk_fab`` is low, so it holds the bit for half a tester period,
and the two clock trees may differ by up to that much in shift.

Three-copy test top
-------------------

``make testtop`` and ``make testtop-compact`` build a test top from the
hand-off views of each layout, as a chip would: three copies of the LEF
stacked north to south on a die that ``testtop/plan.py`` sizes from its own
count of nets and tracks, the middle copy mirrored about its vertical axis
(``MY``, command link on the east), every copy on the 5 nm grid with its
pins on the routing tracks. The soft-symbol outputs of each copy but the
last drive sample inputs of the copy below, and every other pin goes to a
top pin. The router's pin access on one copy, placed and mirrored, found an
access point for every pin, and detailed routing of the three copies ended
with no violation and every net joined. A top grid of TopMetal1 trunks and
TopMetal2 straps joins both ends of every supply pin shape of every copy
through the openings, and the power-grid check finds VDD and VSS connected.

The top is timed at each corner in both modes through the models and flat,
with the hand-off netlist and SPEF of each copy, under constraints built
from the hand-off constraints for each copy and with the top's own wires,
whose transitions stay within the table of Timing models. The models read
at most 17 ps better than flat on any top port or copy-to-copy path, and
``check_bounds.tcl`` met every bound of every copy with the transitions of
the flat top. ``make testtop-x100`` times the derivative's top at the faster
grade. ``runs/handoff_models.rst`` gives the figures and the picture. The
GDS merge, DRC and LVS of the test top were not run.

