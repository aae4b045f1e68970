Symmetric range as a metal-only ECO
===================================

Release 2.1 adds the soft-symbol range bit (address 3 bit 8) to the release
2.0 layout with its spare cells alone (specification, Release 2.1 metal-only
ECO). The start is release 2.0's routed database, rebuilt by ``make`` from
``f9fb761``. ``eco/spare_eco.py`` maps the change onto 17 spare cells,
``eco/apply.tcl`` makes the connections and routes the touched nets again,
and the sign-off reads the result with a ``[frozen]`` table against release
2.0's final DEF. The figures below are from the sign-off run with
``--record`` on the final ECO layout (``build/signoff_rec``, ``SIGNOFF
PASS``, 30 checks), the ECO stage's own reports (``make eco-report``) and
``make check-skew``, on the sources of ``68fd83e``.

The patch
---------

The script found every net it reads by its values on 16,384 random patterns
(``build/eco/patch.txt``)::

    anchor address3_n: not net3868 (rebuffer3868), 3 nets carry it or its complement
    anchor open: _01618_ (_24722_), 16 nets carry it or its complement
    anchor word8: net3684 (rebuffer3684), 7 nets carry it or its complement
    anchor symbol0: _02938_ (_26042_), 2 nets carry it or its complement
    ...
    symbol0 feeds rebuffer4156/A
    spare_finger_28_flop becomes u_cmd.u_parser.shadow[65]: clock clknet_leaf_7__00274_ (59 um from its driver)
    spare_finger_32_flop becomes u_cmd.u_parser.settings[65]: clock clknet_leaf_17__00249_ (88 um from its driver)
    compared 9234 register inputs and outputs with the new synthesis on 16384 random patterns: 0 differ
    compared 9234 register inputs and outputs with the new synthesis on 16384 patterns at the lower bound: 0 differ

The random patterns alone could not judge the saturation flag: its patched
input carried the same values as the old one, because no random register
state gives a scaled symbol of exactly -128. The second set of patterns puts
the symbol at -129, -128 and -127 and moves both patched nets. A patch whose
flag misses -128 (``--bad``) passed the random patterns and failed the second
set with one register input differing, as ``make`` requires.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Cells used
     - For
   * - ``spare_finger_28``
     - 1,237, 106
     - flop, MUX2
     - working copy of the bit and its next value
   * - ``spare_finger_32``
     - 1,237, 170
     - flop, MUX2
     - setting and the working copy's input
   * - ``spare_finger_33``
     - 1,707, 166
     - inverter
     - repeater of the setting
   * - ``spare_finger_34``
     - 2,184, 172
     - inverter, NOR2, NAND2, MUX2
     - range, lower bound, saturation flag
   * - ``spare_finger_30``, ``38``, ``42``
     - 2,182 to 2,184, 108 to 300
     - NOR2 and NAND2 in each, MUX2 in 30
     - lower bound, symbol bit 0
   * - ``spare_lane_6``
     - 2,206, 369
     - NOR2, NAND2
     - lower bound

.. image:: eco_spares.png

The picture (``make eco-picture``) shows the finger area from x = 950 to
2,450 um: the cells in grey, the SRAMs in blue, the used spare cells in black
and the patch's wires in red, with the parser's clusters on the left, the
repeater in the middle and the lower-bound logic beside the combiner on the
right.

The two flops moved from the branches of a lane dump gate to leaves of the
parser's working-copy and settings gates, and their resets from the tie-high
cells to leaves of the core reset net (``net5591`` and ``net5716``, 8 and 6
loads with them). The working copy's leaf reached 8 loads, the fanout limit.

The layout stage made 110 connections on 47 nets and routed them again in
17 s, with no routing violation and no antenna violation::

    eco: 47 nets touched, no cell added, moved or resized
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

The sign-off's ``frozen`` check found 0 cells added, removed, moved or
resized, no change to the base layers, pins, pin order, outline or the
TopVia1, TopMetal1, TopVia2 and TopMetal2 layers, and 48 nets rerouted.
Routed wire grew by 3,491 um, most of it on Metal4 (+1,764 um). The longest
new wires are the setting flop's output, 521 um to the working copy's MUX2
and the first repeater, and the repeater's output, 476 um. The router took
both mostly on Metal3 and Metal5 (the repeater's output 205 um and 268 um)
without a layer rule, and their worst transitions are 0.52 and 0.42 ns at the
slow corner. Hold through the spare cells is +0.145 ns at the fast corner,
so no hold fix was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - ECO layout
   * - setup, func, slow corner
     - +1.010 ns
     - +1.010 ns (+1.0099); the new logic's worst path +1.097 ns by the
       flow's timing
   * - setup, shift, slow corner
     - +18.681 ns
     - +18.681 ns
   * - hold, func and shift, fast corner
     - +0.081 ns
     - +0.081 ns; through the spare cells +0.145 ns
   * - skew of ``clk_core`` (``make check-skew``), slow and fast
     - 0.451, 0.215 ns
     - 0.451, 0.215 ns
   * - mean insertion delay, ``clk_core``, slow, typical, fast
     - 1.803, 1.118, 0.726 ns
     - 1.804, 1.118, 0.726 ns
   * - mean insertion delay, ``clk_fab``
     - 1.936, 1.201, 0.800 ns
     - 1.936, 1.201, 0.800 ns
   * - worst clock pin transition, typical corner
     - 112 ps (limit 150)
     - 112 ps; the two spare flops' clock pins 100 and 69 ps (149 and 104 ps
       at the slow corner, limit 300)
   * - worst data transition, slow corner
     - 0.864 ns (limit 1.0)
     - 0.864 ns; on the patch's nets 0.588 ns (symbol bit 5 with its new
       load)
   * - static IR drop, sign-off and ends-fed (``make ir-feed``)
     - 0.072%, 0.203%
     - 0.072%, 0.203%
   * - power on the workload
     - 15.092 mW
     - 15.092 mW
   * - routed wire
     - 2,529,933 um
     - 2,533,424 um
   * - cells, die
     - 30,326 logic cells, 3,160.32 x 790.02 um
     - unchanged

The workload runs with the bit at 0, and the two flops' gates open only on
configuration packets, so the power did not move.

What failed first
-----------------

The first mapping put each gate on the free spare nearest its unit's centre.
The lower bound spread over five clusters up to 400 um apart, with NOR2
cells driving 160 to 400 um of wire, and the flow's timing read +0.50 ns on
the saturation flag's path, where release 2.0 had +3.26 ns. A placement by
a weighted wire length still left one NOR2 on lane cluster 6 between gates
in the finger column, and the sign-off read +0.893 ns on the symbol's path,
the block's worst, against release 2.0's +1.010 ns. The script now keeps the
symbol's gates within 320 um of its drivers and places them by an estimate
of the path's delay, annealed with fixed seeds. The flow's timing then read
+1.097 ns on that path, and the sign-off's worst path is release 2.0's again.

Not run
-------

* The density rules (no fill). The kit's extra DRC rules and the stricter
  antenna deck ran on the ECO's GDS and found nothing
  (``runs/release_2.1.rst``).
* No scan patterns were generated. The shift simulation passed on the ECO
  netlist (``make check-scan``).
