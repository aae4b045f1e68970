The 4:1 die and the transition limits
=====================================

Outline
-------

The core frozen at RTL freeze, 3,039.84 x 763.56 um, is 3.98:1, but the
ring margins of 20.16 um (short edges) and 22.68 um (long edges) made the
die 3,080.16 x 808.92 um, 3.81:1. Chip integration abuts the die, so the
ratio now holds for the die. 197 rows give a core of 3,120.00 x 744.66 um
and a die of 3,160.32 x 790.02 um (4.0003:1, 2,496,716 um2 against the
locked 2,497,000 um2). The derivation is in the specification's floorplan
section.

The floorplan check now holds the die's ratio, from the DEF and from the
frozen settings. On the layout of the old outline (``2fe7c04``, with its
own core size so that only the ratio is judged) it failed as it should::

    floorplan: die 3080.16 x 808.92 um, 3.8077:1
    FAIL die_aspect 3080.16 x 808.92 um is 3.8077:1, not 4:1 within one site
    FAIL die_aspect of the frozen outline 3080.16 x 808.92 um is 3.8077:1, not 4:1 within one site

The bad case of ``make check-floorplan`` now carries the old outline and
must fail on it.

The SRAM row spans the longer core with gaps of 258.7 um, the lane band
kept its place under the read-data band (18 slots of 111.8 um, 380.0 to
501.0 um), and the sample channel stays 200 um wide between CB0 and CB1. At
placement the worst setup path was an SRAM read into a read-data register
(``u_port1.u_sram.u_sram`` to ``u_port1.g_entry[1].value[51]``, +0.885 ns),
as before (+0.833 ns). After the tree it was +0.850 ns and on the global
routes +0.837 ns, with no overflow left, so the layout went on to routing
unchanged.

Transition limits
-----------------

Both modes' constraints now set 1.0 ns on data and 0.3 ns on clock nets
(specification, timing budget). The first sign-off of the new outline with
the limits failed ``electrical``::

    fail slew/func/slow_1p08V_125C: 35 pins over; worst
      u_finger.g_antenna[1].u_fetch.g_cache[1].u_gate.u_cell/SCE 1.238 ns (at most 1)

Every pin over the limit was a clock gate's test enable or an inverter in
front of it. These nets come from ``scan_mode`` and ``scan_en``, which case
analysis holds constant in both modes, so the flow's timer saw no
transition on them and repair passed them by, while sign-off holds every
net to the limits. The repairs now release the two ports from case
analysis. The same run showed a second effect: the clock tree takes the
0.3 ns clock limit as its aim at the register pins when nothing else is
given, and built a softer tree than with the library's pace (92.5 ps).
Register clock-pin slew at the typical corner rose from 70 to 125 ps and
``clk_core`` skew from 0.423 to 0.447 ns. The tree now aims at 0.12 ns.

With repair at 90% of the limit, sign-off still found 11 pins at up to
1.084 ns, because detailed routing lengthens some nets after the last
repair and the slow corner's extraction carries 12% more capacitance. The
repairs now aim at 80% of the limit, and a new ECO stage (``flow/eco.tcl``)
repairs the routed layout on extracted wires, moves only the changed cells
and routes their nets again. In the final run it resized two inverters
(+4 um2) and routed four nets again; sign-off's worst data transition is
then 0.852 ns, at a clock gate's test enable.

The nets the limits caught in the final run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets over the limits before repair
     - Cells added by the repair (um2)
   * - placement
     - 0
     - +630
   * - after the clock tree
     - 22
     - +1,127
   * - global routes
     - 1
     - +2,640
   * - routed layout (ECO)
     - 1
     - +4

The repair also buffers long wires and loads, so the added area is not all
for transitions. To price the limits, the same outline was also built with
the flow of ``2fe7c04``, without limits. Measured against the limits, that
layout has 56 nets (321 pins) over them, worst 1.83 ns at clock-gate test
enables. Its cells take 1,277,260 um2 and its power on the workload is
18.43 mW (sign-off power check alone). With the limits, the cells take
1,278,995 um2 (+1,735 um2, +0.14%) and the power is 18.25 mW. The power
difference is within the spread between two layouts and does not show a
cost.

Figures
-------

Both columns are whole sign-off runs that ended ``SIGNOFF PASS``, and the
skew is that of ``make check-skew`` on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2fe7c04``, 3.81:1 die
     - ``25f03d4``, 4:1 die and limits
   * - die (um)
     - 3,080.16 x 808.92
     - 3,160.32 x 790.02
   * - setup, func, slow
     - +0.867 ns
     - +0.908 ns
   * - setup, shift, slow
     - +18.260 ns
     - +17.822 ns
   * - hold, func, fast
     - +0.112 ns
     - +0.081 ns
   * - hold, shift, fast
     - +0.080 ns
     - +0.081 ns
   * - ``clk_core`` skew, slow / fast
     - 0.423 / 0.173 ns
     - 0.383 / 0.146 ns
   * - worst data transition, slow
     - no limit (1.40 ns on the flow's extraction)
     - 0.852 ns
   * - register clock-pin slew, typical
     - 69.9 ps
     - 76.8 ps
   * - wire length
     - 2,442,189 um
     - 2,450,017 um
   * - utilization
     - 55.2%
     - 55.0%
   * - static IR drop
     - 0.067%
     - 0.066%
   * - power on the workload
     - 18.11 mW
     - 18.25 mW

Hold in the functional mode fell from +0.112 to +0.081 ns, the same as
shift hold. The run recorded its figures in ``runs/signoff.csv``
(``signoff run --record``).
