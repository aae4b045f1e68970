Release 1.1 ECO: the clipped-symbol count
=========================================

Release 1.1 adds the clipped-symbol count of the status report (w2 [30:16])
as a functional ECO on the routed layout of release 1.0 (``10d6c96``). The
start is rebuilt by ``make release-1.0`` from that commit's own files and
flow. Its ``12_final.def`` has the SHA-256 ``44cb9222c4dc...`` of the release
layout, so the start is the release 1.0 layout itself. The patch adds 32
registers: the flag behind the combiner (``u_finger.u_combine.clipped``),
the 15-bit count with its clock gate, and the 15 bits of the report slot.
The payload of report word bits 16 to 30 changes for every report source,
so the 240 data inputs of the report FIFO's words change too.

The figures below are from ``signoff run`` on the ECO layout of
``dc769ab`` (sign-off 1.6d, 21 min 59 s) and from the flow's own reports of
the same build.

How the patch is made
---------------------

``eco/patch_netlist.py`` simulates the new synthesis and a listing of the
start with 65,536 random patterns and compares every register input:

::

    registers added: 32
    register inputs changed: 240 (D)
    start cells that the changed inputs leave without loads: 114
    logic cells copied from the new netlist: 140
    clock gate u_cmd.u_report.u_clipped_gate.u_cell: 15 registers behind 2 clock buffers
    register clock pins at tree depth 10 (median of 8094)
    buffer trees taken over: 11
    chains before: 1011 1012 1012 1012 1011 1012 1012 1012
    chains after: 1015 1015 1016 1016 1015 1016 1016 1016
    start cells removed: 81
    cells added: 196

The saturation test of the combiner already exists in the start, so the
flag reuses its nets and only the counter, the slot and the new payload logic
are copied. Eleven of the fifteen payload bits take over the start's buffer
tree to the 16 FIFO words, and four get two new buffers each. Four slot registers joined existing leaves of the slot gate's tree. The
leaves near the other eleven and near the flag register were at the fanout
limit, so these hang on three new leaf buffers one level up in the existing
tree (two under the slot gate's subtree, one under the west trunk), and every
new register sits at the tree depth of the others. The
new clock gate takes its clock two levels above the leaves and drives its
registers through two clock buffers. Six scan-enable loads and five data
loads of the start moved behind new buffers, because every start net of
their value nearby was at the fanout limit of 8.

``eco/apply.tcl`` placed the 196 cells in free sites with every start cell
locked, and routed 411 touched nets again. ``eco/repair.tcl`` then repaired
the patch's own cells and nets (29 buffers added and 5 cells resized in
the functional session, nothing in the shift session), and the flow's finish stage added the
fill.

What failed on the way
----------------------

* The first patch took a net whose value was all zeros in the patterns for
  a constant: the carry of count bits 0 to 12 is 1 in one pattern of 8,192.
  The equivalence check pointed at ``clipped_count[13]``. Values with fewer
  than 128 ones or zeros are now never reused, and constants come only from
  tie cells.
* Cloning the new clock gate for its 15 registers left the equivalence
  check undecided (a gate without a partner, 162 points not decided). One
  gate with two clock buffers is proved equal in 4 minutes.
* Before repair, setup missed by 0.14 ns on the count's enable, whose first
  copied gate (a ``nand3_1``) drove four loads with 0.6 ns transitions.
  ``repair_timing`` on the patch's cells alone, to a 0.3 ns margin, gives
  +0.81 ns.
* Hold repair with the flow's 0.1 ns margin added 1,140 buffers, because it
  padded start paths that meet hold with less than that. Every start net
  that no patch cell touches is now held during repair, and the margin is
  0.05 ns: no hold buffer was needed.
* Attaching slot registers straight to the slot gate's output gave a clock
  transition of 0.35 ns (limit 0.3). A flag register put on a net high in
  the west trunk arrived 0.6 ns early, and ``make check-skew`` failed at
  1.018 ns. Clock loads now go only to nets at the register depth of the
  tree, as above.
* The first sign-off failed electrical: nine scan-enable pins at up to
  1.088 ns, where new flops had been put on far leaves with room, lengthening
  their wires. A far net with room is now passed over for a near full one,
  whose nearest load moves behind a new buffer, and repair may buffer the
  scan-enable nets that the patch loads.
* The ``frozen`` check cannot read the start database (schema 0.139 against
  the sign-off's 0.129) and starts from release 1.0's ``final.def``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``10d6c96``)
     - Release 1.1 ECO
   * - setup, slow corner
     - +0.908 ns
     - +0.813 ns
   * - hold, fast corner, func / shift
     - +0.081 / +0.081 ns
     - +0.080 / +0.080 ns
   * - ``clk_core`` skew, slow / fast (``make check-skew``)
     - 0.383 / 0.146 ns
     - 0.382 / 0.146 ns
   * - worst data transition
     - 0.852 ns
     - 0.852 ns
   * - static IR drop (every strap pin fed)
     - 0.066%
     - 0.066%
   * - power on the workload
     - 18.25 mW
     - 18.27 mW
   * - utilization
     - 55.0%
     - 55.2%
   * - cell area
     - 819,350 um2
     - 822,518 um2
   * - wire length
     - 2,450,017 um
     - 2,489,812 um
   * - logic cells (sign-off count)
     - 30,295
     - 30,416

The sign-off's ``frozen`` check holds placement, pins, pin order and outline
to the start:

::

    PASS  frozen       5 of 5 items passed, 188 s
            note: placement: frozen.except allows 81 changes
    cells_added 225, cells_removed 81, cells_resized 0, cells_moved 0, nets_rerouted 662

The 81 removed cells are the old payload logic of word bits 16 to 30 and the
buffers that drove it, listed under ``[frozen] except``. The sign-off counts
225 cells added: the patch's 196 and the repair's 29 buffers (the repair also
resized 5 of the patch's cells). The new setup
path runs from the chip-time compare of the command parser through the
status-load decode to the count's enable. The equivalence check of the
routed netlist with the RTL (``make equivalence-routed``) is EQUIVALENT,
and the sign-off's ``equiv`` (against the new synthesis) and ``rtl`` checks
pass. The scan shift simulation passes on all eight chains (1,015 and 1,016
flops), and the floorplan check passes on the ECO layout.

The same RTL also runs through the whole flow from synthesis: CI's
synthesis, placement and equivalence of the placed netlist, and the early
sign-off of the placed layout (``runs/release_1.1.rst``).

Not checked
-----------

* The patch's clock loads are chosen by tree depth, not by timing. The
  skew check and the sign-off's clock and hold checks judge the result.
* The random-pattern values cannot tell two functions apart that differ on
  fewer patterns than the reuse floor, so the proof of equivalence, not the
  patch script, is the check of function.
