Hand-off timing models, bounds and supply openings
==================================================

Release 3.2 changes the hand-off views of all three configurations so that a
chip can use them as given: the block of release 2.1 (``revelstoke_each``),
and the compact derivative at 117.96 MHz (``revelstoke_each_compact``) and
122.88 MHz (``revelstoke_each_compact_x100``). No layout, netlist, SPEF,
RTL, bench or constraint file changed. The figures below are from the
working build at ``2a00d9b``, whose layouts are those of release 3.1, and
were repeated on the clean build of the release commit
(``runs/release_3.2.rst``).

Models
------

Each hand-off now holds a functional and a test-mode model at each corner,
written in a session of its own on the platform's copy of the cell library
(revision 0.1.3), which the sign-off reads, with the kit's SRAM views. The
functional models come from the block's functional constraints, the
test-mode models from its shift constraints with the case analysis of
``scan_en`` taken out (``build/*/test.sdc``); neither reads a driving cell.
The hand-off constraints of the new test mode, ``test_<corner>.sdc``, come
from the same source.

The model session lists the ports whose paths are bounded by
``set_max_delay`` and makes them false paths before the model is written,
so that they get no arc::

    handoff: func slow bounded pins rst_core_n rst_fab_n {scan_in[2]}
    handoff: test slow bounded pins none

The derivative's bounded scan input is ``scan_in[1]``, whose chain starts on
``clk_fab`` flops there. ``bounds_<corner>.sdc``, written by
``scripts/handoff_bounds.py`` from the functional hand-off constraints,
carries the clocks, derates, case analysis, the port delays of these pins and
every bound, and ``check_bounds.tcl`` times them on the hand-off netlist and
SPEF once for every copy that the chip names, with its transitions.

Pin by pin
----------

``make check-handoff`` (and ``-compact``, ``-x100``) times every signal pin
in a wrapper around the model and on the hand-off netlist with its SPEF,
both under the hand-off constraints of the mode and corner with the driving
cells replaced by a transition at every pin. The low end sets 0.02 ns at all
pins, the high end 0.64 ns at the data pins and 0.30 ns at the clock pins.
For each pin, check, mode, corner and end the worst slack of both views is
compared (``scripts/handoff_pins.py``). A row fails if the model reads more
than 20 ps better, if a bounded pin has an arc, or if a pin that the netlist
times has none. Each hand-off has 3,216 rows: 3,144 compared, 36 bounded
(resets and the scan input in functional mode, max and min) and 36 untimed
(``scan_mode`` and ``scan_en`` held in functional mode, ``scan_mode`` in
test mode). Model less netlist, in ps:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Mode
     - Slow
     - Typical
     - Fast
   * - release 2.1
     - functional
     - +1.9 / -1.1
     - +1.7 / -0.7
     - +1.5 / -0.4
   * - release 2.1
     - test
     - +7.3 / -75.1
     - +6.7 / -75.1
     - +6.1 / -75.1
   * - derivative, 117.96 MHz
     - functional
     - +3.2 / -1.4
     - +2.9 / -0.8
     - +2.6 / -0.4
   * - derivative, 117.96 MHz
     - test
     - +7.9 / -75.1
     - +7.2 / -75.1
     - +6.6 / -75.1
   * - derivative, 122.88 MHz
     - functional
     - +3.2 / -1.4
     - +2.9 / -0.8
     - +2.6 / -0.4
   * - derivative, 122.88 MHz
     - test
     - +7.9 / -75.1
     - +7.2 / -75.1
     - +6.6 / -75.1

By interface, over corners, checks and ends (model less netlist, worst
optimism / worst pessimism; the rows that the netlist does not time or
bounds are counted apart):

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Release 2.1 (ps)
     - Derivative, 117.96 MHz (ps)
     - Derivative, 122.88 MHz (ps)
   * - samples in
     - functional
     - +0.5 / +0.0
     - +0.7 / -0.2
     - +0.7 / -0.2
   * - samples in
     - test
     - +0.5 / +0.0
     - +0.7 / -0.2
     - +0.7 / -0.2
   * - soft symbols in
     - functional
     - +0.4 / -0.4
     - +0.7 / -0.6
     - +0.7 / -0.6
   * - soft symbols in
     - test
     - +0.4 / -0.4
     - +0.7 / -0.6
     - +0.7 / -0.6
   * - soft symbols out
     - functional
     - +0.0 / -0.6
     - +0.1 / -1.4
     - +0.1 / -1.4
   * - soft symbols out
     - test
     - +0.0 / -0.5
     - +0.1 / -1.4
     - +0.1 / -1.4
   * - command link in
     - functional
     - +1.9 / -0.1
     - +3.2 / -0.1
     - +3.2 / -0.1
   * - command link in
     - test
     - +1.9 / -0.1
     - +3.2 / -0.1
     - +3.2 / -0.1
   * - command link out
     - functional
     - +0.0 / -0.5
     - +0.1 / -0.5
     - +0.1 / -0.5
   * - command link out
     - test
     - +0.1 / -0.6
     - +0.1 / -0.5
     - +0.1 / -0.5
   * - scan ports in
     - functional
     - +0.4 / -0.4, 36 rows bounded or held
     - +0.7 / -0.6, 36 rows bounded or held
     - +0.7 / -0.6, 36 rows bounded or held
   * - scan ports in
     - test
     - +7.3 / -75.1, 12 rows bounded or held
     - +7.9 / -75.1, 12 rows bounded or held
     - +7.9 / -75.1, 12 rows bounded or held
   * - scan ports out
     - functional
     - +0.0 / -1.1
     - +0.3 / -1.3
     - +0.3 / -1.3
   * - scan ports out
     - test
     - +0.0 / -1.1
     - +0.3 / -1.3
     - +0.3 / -1.3
   * - resets in
     - functional
     - bounded, no arc
     - bounded, no arc
     - bounded, no arc
   * - resets in
     - test
     - +0.8 / -0.4
     - +0.6 / -0.5
     - +0.6 / -0.5

The worst optimism is on ``cmd_data`` setup at the high end in functional
mode and on the bounded scan input's setup in test mode, where it is an
ordinary tester-rate path. The worst pessimism is the margin on ``scan_en``
below. No pin reads more than 0.1 ns worse than the netlist.

``scan_en``
~~~~~~~~~~~

The first comparison, without margins, failed on one pin in test mode::

    FAIL test slow high scan_en max: model +26.4862 ns, netlist +26.4543 ns, 31.9 ps better

The derivative read 40.1 ps better at the slow corner. ``scan_en`` reaches
its first buffer over 0.21 pF (release 2.1) and 0.29 pF (derivative) of
wire, and the model's setup tables grow less with the transition at the pin
than the netlist's path does: 11 ps better at 0.0966 ns, 22 ps at 0.174 ns
and 28 ps at 0.25 ns at the slow corner, and the same at table points, so
the cause is not interpolation. The three-copy test top then showed the
hold of ``scan_en`` up to 61 ps better through the models than flat, because
its top driver sees the pin as one lumped load of 0.21 to 0.29 pF where the
netlist shields the wire behind its resistance (208 ps through
``sg13g2_buf_4`` against 156 ps). The test-mode models therefore add 45 ps to
the setup tables and 75 ps to the hold tables of ``scan_en``
(``flow/model_margins.txt``, ``scripts/model_margins.py``). The pin then
reads up to 75 ps worse in the comparison and up to 116 ps worse in the test
top, against a setup slack above 25 ns at the tester rate.

The netlist's slack of ``scan_en`` in test mode, worst over both ends:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Slow setup, hold (ns)
     - Typical setup, hold (ns)
     - Fast setup, hold (ns)
   * - release 2.1
     - +26.454, +1.703
     - +27.700, +1.012
     - +28.414, +0.610
   * - derivative, both grades
     - +26.225, +1.842
     - +27.533, +1.100
     - +28.286, +0.671

Bad inputs
~~~~~~~~~~

Release 3.1's functional models, written on this layout by ``flow/`` of
``b32bf78``, fail (``make check-handoff-pins-release``)::

    FAIL func slow low rst_core_n max: the bounded pin has 2 arcs in revelstoke_each_slow.lib

The slow functional model with the clock-to-output arcs of one pin 50 ps
shorter, chosen by ``scripts/handoff_pins.py pick`` as the first output that
agrees within 5 ps at both ends, fails on that pin
(``make check-handoff-pins-short``)::

    FAIL func slow low cmd_ready max: model +2.8958 ns, netlist +2.8435 ns, 52.3 ps better
    FAIL func slow high cmd_ready max: model +2.7634 ns, netlist +2.7110 ns, 52.4 ps better

Bounds
~~~~~~

``make check-handoff-bounds`` runs ``check_bounds.tcl`` from the hand-off
folder at each corner and end and requires each pin's slack to equal the
netlist session's within 1 ps; all 18 rows of each hand-off did. Worst bound
slack at the slow corner, high end (ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 2.1
     - Derivative, 117.96 MHz
     - Derivative, 122.88 MHz
   * - ``rst_core_n``
     - +3.900
     - +4.525
     - +4.186
   * - ``rst_fab_n``
     - +7.152
     - +7.200
     - +6.861
   * - bounded scan input
     - +3.396
     - +2.983
     - +2.729

Library revisions
-----------------

``make library-revision`` (``scripts/library_revision.tcl``,
``scripts/library_revision.py``) times the whole routed block with the
sign-off's netlist, SPEF, SRAM views and constraints, once on the platform's
cell library and once on the kit's, one session a library, mode and corner.
On the platform's copy it reproduces every figure of the sign-off's
``report.json`` and every endpoint of its ``sta.tsv`` within 0.03 ps. To do
so it names the two SRAM cells to the sign-off's constraint helper, which
leaves SRAMs out of the mean clock arrival that the budgets count from and
finds them through a layout database that a timer session without one does
not have. Worst slack in ns, sign-off (platform) and kit:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Fast setup
     - Fast hold
   * - release 2.1
     - func
     - +1.010, +0.806
     - +0.266, +0.231
     - +3.131, +3.036
     - +3.688, +3.616
     - +0.081, +0.053
   * - release 2.1
     - shift
     - +18.088, +18.068
     - +0.266, +0.231
     - +18.729, +18.715
     - +19.097, +19.086
     - +0.081, +0.053
   * - derivative, 117.96 MHz
     - func
     - +1.144, +0.996
     - +0.285, +0.244
     - +3.118, +3.022
     - +3.673, +3.611
     - +0.086, +0.056
   * - derivative, 117.96 MHz
     - shift
     - +18.295, +18.283
     - +0.285, +0.244
     - +18.842, +18.833
     - +19.155, +19.148
     - +0.086, +0.056
   * - derivative, 122.88 MHz
     - func
     - +0.805, +0.657
     - +0.285, +0.244
     - +2.867, +2.770
     - +3.418, +3.337
     - +0.086, +0.056
   * - derivative, 122.88 MHz
     - shift
     - +18.295, +18.283
     - +0.285, +0.244
     - +18.842, +18.833
     - +19.155, +19.148
     - +0.086, +0.056

The kit's revision takes 0.15 to 0.20 ns of setup at the slow corner and
29 to 41 ps of hold, and no path misses. The interface figures of both
revisions are in ``runs/library_revision*.rst``; the largest difference there
is -0.132 ns on the soft-symbol input's setup of release 2.1 at the slow
corner.

Supply openings
---------------

``scripts/lef_supply_openings.py`` writes the hand-off LEF from the layout
tool's abstract. It opens TopMetal2 over each supply pin shape and the strips
from its ends to the outline, grown by TM2.b (2.00 um) on each side, and
refuses an opening where the GDS holds other TopMetal2 inside it. Release
2.1's LEF has 28 openings (26 once the ring sides of VDD and VSS merge) in 27
obstruction rectangles, and the derivative's 25 (23) in 24. The first LEF
opened only the pins' width, and the test top's router then found a short
along both long edges of every joined pin (168 on release 2.1), which the
grown openings removed.

``make check-supply-strips`` shows on the GDS that each opening holds only
its pin's TopMetal2, that the LEF opens exactly these regions, and that the
LEF equals the abstract outside TopMetal2's obstruction::

    PASS supply strips: 28 pin shapes and 56 strips open in build/handoff/revelstoke_each.lef and clear in build/handoff/revelstoke_each.gds

Its bad input, the GDS with a TopMetal2 square in the west strip of the VDD
strap at 83.16 um, fails on that pin alone, and the openings script refuses
it::

    FAIL supply pin VDD TopMetal2 horizontal 83.16: the west strip cannot be opened, the GDS holds other TopMetal2 metal within 2.00 um of it (0.83 82.16 2.83 84.16)

``make ir-feed`` now feeds only the ends of the shapes (``runs/ir_feed.rst``).

Three-copy test top
-------------------

``make testtop`` (``-compact``, ``-x100``) builds a test, not a view: three
copies of the hand-off LEF stacked north to south on a die planned by
``testtop/plan.py``, the middle copy mirrored (``MY``), every signal pin
routed to a top pin or to another copy's pin, a top supply grid through the
openings, and timing of the top through the models and flat. The GDS merge,
DRC and LVS of the test top are not run.

.. image:: testtop.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Derivative
   * - die (um)
     - 3,210.24 x 2,437.26
     - 2,877.12 x 2,187.78
   * - channels between copies (um)
     - 28.56
     - 28.56
   * - pin access, one copy R0 and MY
     - 136 pins, 272 access points, none without
     - 136 pins, 272 access points, none without
   * - detailed route
     - 384 nets, 0 violations, 0 antenna, every net joined
     - 384 nets, 0 violations, 0 antenna, every net joined
   * - supply grid
     - every shape of every copy joined at both ends; power-grid check
       connected on VDD and VSS
     - the same
   * - largest transition at a copy pin, slow (ns)
     - data 0.581, clock 0.113
     - data 0.545, clock 0.131
   * - models less flat, functional (ps)
     - +5.5 / -5.9
     - +8.1 / -8.4
   * - models less flat, test (ps)
     - +16.4 / -103.8
     - +17.1 / -115.9
   * - copy-to-copy nets, models less flat (ps)
     - +2.1 / -1.4
     - +4.0 / -5.7
   * - worst bound slack by ``check_bounds.tcl``, slow (ns)
     - +3.590
     - +3.152

Each channel holds 24 nets to the die edge and the 12 soft-symbol outputs of
the copy above, which drive sample inputs of the copy below, at a spacing of
0.84 um so that their coupling keeps the sink transitions within 0.64 ns.
The channel height follows the test top's own count of tracks. The top's
inputs are driven by ``sg13g2_buf_1`` to ``sg13g2_buf_16`` as each net's
length needs. The only rows more than 100 ps pessimistic are the setup of
``scan_en`` at the slow corner, by the margin above. The bad inputs of the
test top (a pin 5 nm off its track, a pin closed to the router, a copy
without its VSS straps, the obstruction closed again, a short on a top pin,
a model arc 50 ps shorter and every input on ``sg13g2_buf_1``) each fail.

Not checked
-----------

* No chip-level DRC has joined a strap to an opening; the test top's router
  found no violation, and its GDS was not merged.
* The comparison holds the loads of the hand-off constraints (10 and 20 fF);
  the test top covers output loads up to 93 fF.
* The test top has no IR analysis of its grid.
