Synthesis of revelstoke_each
============================

The first synthesis of the complete RTL was run at 16 lanes with
``make synth``, at the slow corner against ``constraints/func.sdc``, with four
threads. It took 16 s. The netlist was then proved equal to the RTL, and both
timing modes were checked before placement.

Result at 16 lanes
------------------

.. code-block:: text

   logic cells        29716  (buffers, ties and macros aside)
   flops               7918
   buffers             1042
   cell area          605149 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (buffers, ties and macros aside)
     - 29,716
   * - flops
     - 7,918
   * - buffers
     - 1,042
   * - standard cell area
     - 605,149 um2
   * - of which flops
     - 387,944 um2
   * - SRAM area
     - 459,645 um2
   * - setup slack, layout estimate
     - +0.08 ns
   * - setup slack, ideal clocks and fan-out wires, no repair
     - -1.31 ns (total -161 ns)
   * - setup slack after placement and repair, slow corner
     - +0.87 ns
   * - hold slack after placement and repair, fast corner
     - +0.10 ns

The logic cell count equals the ``logic_cells`` figure of the sign-off size
check. The unrepaired slack leaves 30 high fan-out nets without buffers and
keeps the smallest sizes, so it reads worse than the layout does. The
placement run, from the same netlist, agrees with the estimate.

Lane count
----------

The count of logic cells grows by about 1,000 for each pair of lanes, not
by the 1,500 of the first estimate. The package parameter ``LANES`` was swept
over its legal range with everything else unchanged.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Logic cells
     - Flops
     - Standard cell area (um2)
     - Estimated slack (ns)
   * - 12
     - 27,867
     - 7,535
     - 573,186
     - +0.15
   * - 14
     - 28,868
     - 7,732
     - 590,346
     - +0.07
   * - 16
     - 29,716
     - 7,918
     - 605,149
     - +0.08
   * - 18
     - 30,891
     - 8,114
     - 625,545
     - +0.04
   * - 20
     - 31,908
     - 8,302
     - 642,802
     - +0.05
   * - 22
     - 32,907
     - 8,499
     - 660,715
     - +0.17
   * - 24
     - 33,806
     - 8,687
     - 676,740
     - +0.08

18 lanes come nearest the 31,000-cell estimate, 109 cells short, and still
meet the clock by the layout estimate. A segment then takes 14,856 cycles
without stalls, 1.02 times 262,144 / 18, within the limit of 1.05.
``LANES`` was therefore set to 18. Every other figure in this record is for
16 lanes. At 18 lanes, with the code generators clock-gated and the finger
generator's unused snapshot removed, synthesis gives 30,660 logic cells and
8,114 flops (``placement.rst``).

Area
----

The standard cells take 605,000 um2 before scan, clock tree and repair. The
scan swap adds about 15 um2 for each of the 7,918 flops (120,000 um2), and the
tree and repair add a further 15 to 20%. That gives about 830,000 to
870,000 um2 at 16 lanes, against the 700,000 um2 from which the floorplan
was first sized. Flops take 64% of the standard cell area.

Long paths
----------

These paths are the longest with ideal clocks and no repair. Each passes
more than 25 gate levels, and each met the clock after placement only
through sizing and buffering. They are the first to shorten if the
margin shrinks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Gate levels
     - Slack (ns)
   * - ``u_capture``
     - ``stored_chip[1]`` to ``stored_chip[29]``, the chip-time increment as
       a ripple chain
     - 29
     - -1.31
   * - ``u_finger.u_combine``
     - ``sum[0]`` to ``sum[37]``, the finger sum
     - 37
     - -1.18
   * - ``u_peak``
     - ``window_sum[1]`` to ``window_sum[39]``, the window sum, and the
       noise update from ``attempt`` into ``noise[31]`` (39 levels)
     - 42
     - -1.07
   * - ``u_lane[*]``
     - ``code_q`` to ``dump_q_out[17]``, despread, accumulate and dump in
       one cycle (154 endpoints below zero)
     - 29
     - -0.96
   * - ``u_energy``
     - ``input_i[1]`` to ``i_cross[17]``, the squaring
     - 26
     - -0.86
   * - ``u_cmd``
     - ``u_link.u_cmd_fifo.rd_bin[2]`` through the FIFO read mux to
       ``u_parser.header_chip[31]``, a FIFO read and an add in one cycle
     - 35
     - -0.82
   * - ``u_finger``
     - ``accumulate_finger[0]`` to ``g_bank[*].entry_channel_q[16]``
     - 33
     - -0.83

Synthesis also warns that the asynchronous clears of the FIFO pointers, of
the ``u_link`` output registers and of the command parser are formed by
gates from two synchronized resets. Both inputs are released at
clock edges and asserted only asynchronously, so no pulse is expected, but
the crossings check of sign-off will judge them.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - synthesized
     - equivalent
     - 18 s
   * - placed, scan stitched, ``scan_en`` and ``scan_mode`` held at 0
     - equivalent
     - 16 s
   * - synthesized, first ``sg13g2_nand2_1`` turned into ``sg13g2_nor2_1``
     - not equivalent
     - 3 min

The faulty copy was made in the build folder by ``make
equivalence-fault``. The check found a difference at ``rpt_data[0]`` and
named the changed gate (``_23057_``) and the ``cmd_ready`` gate behind it as
suspects. An earlier placed netlist, laid out from a previous version of
``u_peak``, ended with no answer after 11 minutes, which counts as a
failure. The log lines of these runs are kept with the tool scripts.

Constraints
-----------

Both modes were read by the early sign-off run on the synthesized netlist
and on the netlist of a placed layout with stitched chains. The checks sdc,
constrained and exceptions passed in both, with 10 exceptions and the
longest maximum delay at 8.477 ns. The placed DEF itself could not be read
by that run (ODB-0421 on the via rule ``viaTop1Array``), so the tap rule and
the reading of the DEF are still unchecked.
