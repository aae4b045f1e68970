Power recovery for release 2.0
==============================

Release 1.2 draws 18.27 mW on the workload at the typical corner. Release
2.0 draws 15.09 mW on a new layout with the same outline, pins and pin order
(goal 15.5 mW). Every figure below is the sign-off's power check (``signoff
run --only power`` with its own ``--out``, the whole locked workload, typical
corner, no ``[power]`` window) on a routed layout of the flow. The changes
and their estimates are in the specification (Release 2.0 power changes),
and the analysis behind them in ``runs/power_analysis.rst``.

Two layouts of the same RTL differ by a few tenths of a milliwatt (release
1.2's ECO layout reads 18.27 mW, the flow's own layout of the same RTL and
settings 18.15 mW), so each change was measured against a layout of the
final flow that lacks only that change. The enables were measured as two
groups, because each of the smaller ones is below that spread.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate (mW)
     - Measured (mW)
     - Layout without it
     - Cost
   * - enables of the lane input registers, window, grid read data and
       sample registers
     - 1.91
     - 1.82
     - 17.16 (release 1.2 RTL) against 15.34 (without the second group)
     - four clock gates, two one-bit flags, one more term in each lane's
       input enable
   * - enables of the parser state, time load and finger fetch state
     - 0.29
     - 0.25
     - 15.34 against 15.09
     - four gates
   * - clock tree of ``sg13g2_buf_2`` to ``sg13g2_buf_8``, each branch
       started by ``sg13g2_buf_8``, aim 0.2 ns
     - 0.9
     - 0.91
     - 16.00 (release 1.2 tree settings on the final RTL) against 15.09
     - setup slack +0.83 ns at the flow's own estimate against +0.92 ns,
       worst ``clk_core`` transition still within the limits
   * - 44 spare clusters
     - 0.01 (cost)
     - 0.11 (cost)
     - 14.98 (no spares) against 15.09
     - 220 cells and 88 tie cells, 0.5% of the cells

The sign-off's mutant check ran on each RTL change before its layout
(``--only lock,design,bench,mutants``, own ``--out``). With the first group
of enables it caught 28 of 30 and 18 of 20, and with the second 27 of 30 and
18 of 20; every survivor has a proof (``runs/mutants.rst``).

All enables together measured 2.07 mW (17.16 against 15.09 mW), the
estimate 2.20 mW. The lane input registers give most of it: they were
clocked in 99.9% of the workload's cycles and change in 53.5%, and with
their enable the logic behind them stops too.

Tree
----

The release 1.2 tree aimed at 0.12 ns and started every gated branch with an
``sg13g2_buf_16``, because the tree builder puts its root cell behind every
clock gate. Taking ``sg13g2_buf_16`` out of the buffer list alone saved
0.54 mW on release 1.2's RTL (18.15 to 17.61 mW), and a 0.2 ns aim another
0.34 mW. The branch root was found from the analysis of the first enable
layout, where 155 ``sg13g2_buf_16`` still stood below the gates.

The mean insertion delay must stay within 0.1 ns of release 1.2's at every
corner, and it moved with the tree's aim and cells. Each try was judged at
the tree stage by the placement estimate of the mean latency, with power from
release 1.2's activity, before routing:

.. list-table::
   :header-rows: 1

   * - RTL
     - Tree
     - Routed power (mW)
     - ``clk_core`` mean, slow (ns)
     - Verdict
   * - release 1.2
     - ``buf_2`` and ``buf_4``, aim 0.25 ns, ``buf_16`` branch roots
     - 17.01
     - 2.078
     - 0.26 ns late
   * - first enables
     - ``buf_2`` to ``buf_8``, aim 0.25 ns, ``buf_16`` branch roots
     - 15.52
     - 1.816, ``clk_fab`` 2.027
     - ``clk_fab`` 0.11 ns late, so its balancing now stops one buffer
       earlier
   * - all enables, first spares
     - as above with ``buf_4`` branch roots
     - 15.10
     - about 0.25 late at the tree stage
     - rejected
   * - all enables, first spares
     - as above with ``buf_8`` branch roots
     - 15.05
     - about 0.2 late at the tree stage
     - rejected
   * - all enables, first spares
     - ``buf_8`` branch roots, aim 0.2 ns
     - 15.07
     - 1.817, ``clk_fab`` 1.933
     - kept
   * - release 2.0
     - the same
     - 15.09
     - 1.803, ``clk_fab`` 1.936
     - within 0.04 ns at every corner

Of the tree-stage tries, ``buf_8`` branch roots with a 0.2 ns aim gave the
placement estimate of the mean latency nearest that of the first layout that
met the window, at the least power, and routing confirmed it.

The flow's ``clk_fab`` delay buffers now stop while one more would take its
mean past that of ``clk_core`` at the placement estimate, because routing
shortens the spread ``clk_core`` tree more than the lumped delay at the port.

Spare cells
-----------

Each of the 44 clusters holds an inverter, a NAND2, a NOR2, a MUX2 and a scan
flop with a tie-low and a tie-high cell (``doc/integration.rst``). The first
layout clocked the spare flops through six clock gates with the enable tied
low. The sign-off's ``constrained`` check then failed on 44 scan inputs, the
one behind each spare flop, in both modes::

    fail endpoints/shift: 44 endpoints are unconstrained: u_finger.accumulate_negate$_DFF_PP0_/SCD, ...

The timer reads the gate's output as the constant 0 even with ``scan_mode``
at 1 (``spare_clock_0_gate/GCLK sim 0`` with ``SCE`` at 1), so the flop
launched nothing. The spare flops now hold their own output and take their
clock from the nearest lane dump, capture slot or finger bank gate, which
are open in 4% of the workload's cycles or less.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2 (ns)
     - Release 2.0 (ns)
     - Difference (ns)
   * - ``clk_core``
     - slow
     - 1.814
     - 1.803
     - -0.011
   * - ``clk_core``
     - typ
     - 1.142
     - 1.118
     - -0.024
   * - ``clk_core``
     - fast
     - 0.759
     - 0.726
     - -0.033
   * - ``clk_fab``
     - slow
     - 1.917
     - 1.936
     - +0.019
   * - ``clk_fab``
     - typ
     - 1.196
     - 1.201
     - +0.005
   * - ``clk_fab``
     - fast
     - 0.796
     - 0.800
     - +0.004

The release 1.2 figures are its ``clock_insertion.rst`` (the views of
``runs/handoff_manifest_1.2.rst``), the release 2.0 figures that of ``make
handoff`` on the release layout, with the spare flops among the sinks.

Tried and not kept
------------------

* ``A_REN`` tied to ``enable && !write`` in place of ``!write``. The SRAMs'
  Liberty prices an idle clock with ``A_REN`` high at 0.35 pJ, about
  0.04 mW a macro. The sign-off weighs the ``when`` conditions of the macro
  as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent, so with
  ``A_REN`` following ``A_MEN`` it would price a read at the square of the
  access rate and report a saving of about 2 mW that the macro does not
  give. The change was not made.
* Other candidates of the analysis (a gate above the lane band, held inputs
  of the code generator's snapshot and of the chip-buffer port registers,
  gating the SRAM clocks, one grid write per offset, the smallest flop type)
  were left out: each is estimated at 0.22 mW or less against its cost, and
  the goal was met without them.

The spare cells take 5,109 um2 (116.1 um2 a cluster, 0.6% of the
822,584 um2 of standard cells) and draw 0.013 mW on the workload. The rest of the
0.11 mW between the layouts with and without them is the spread between two
layouts (the spare flops move the placement and the tree), which is of the
size seen before.

Final breakdown
---------------

From the sign-off run of the release layout and ``make power-analysis``
(mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree buffers
     - Clock gates
     - Flops
     - Logic
     - SRAMs
     - Total
   * - lanes
     - 0.862
     - 0.206
     - 4.076
     - 1.831
     -
     - 6.974
   * - broadcast and code generator
     - 0.203
     - 0.015
     - 0.783
     - 0.140
     -
     - 1.141
   * - searcher
     - 0.108
     - 0.021
     - 0.456
     - 0.030
     -
     - 0.616
   * - energy and peak search
     - 0.039
     - 0.027
     - 0.228
     - 0.039
     -
     - 0.332
   * - grid ports and SRAMs
     - 0.026
     - 0.004
     - 0.019
     - 0.007
     - 0.390
     - 0.446
   * - chip-buffer ports and SRAMs
     - 0.076
     - 0.014
     - 0.341
     - 0.128
     - 2.457
     - 3.016
   * - capture
     - 0.003
     - 0.013
     - 0.048
     - 0.008
     -
     - 0.071
   * - finger engine
     - 0.146
     - 0.073
     - 0.196
     - 0.021
     -
     - 0.435
   * - link, command and resets
     - 0.264
     - 0.071
     - 0.446
     - 0.002
     -
     - 0.783
   * - spare cells
     - 0.001
     -
     - 0.012
     - 0.000
     -
     - 0.013
   * - clock tree shared above the gates
     - 1.267
     -
     -
     -
     -
     - 1.267
   * - total
     - 2.994
     - 0.443
     - 6.602
     - 2.206
     - 2.847
     - 15.092

The largest items left do work the search needs in the cycles they are
clocked: the lanes' accumulators with their gates and branches (2.74 mW,
enabled in 53.5% of the cycles and changing in all of them), the lanes'
input registers (2.07 mW, likewise), the chip-buffer SRAMs (2.46 mW, one
read for every two chips of a pass) and the lanes' arithmetic (1.83 mW).

Not run
-------

* The stricter antenna deck and the kit's extra DRC rules are not part of
  the sign-off; their runs on the release GDS are in
  ``runs/release_2.0.rst``.
* The density rules (no metal fill).
* The SRAM figures rest on the kit's typical-corner macro Liberty, as
  before.
* Glitch power is left out, because the activity comes from a run without
  cell delays.
