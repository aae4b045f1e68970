Floorplan and pin plans in Python
=================================

The floorplan of ``revelstoke_each`` (outline, SRAM row, halos, sample
channel, lane regions) and the pin places used to be computed inside the
floorplan and pins stages in Tcl. They are now computed by
``flow/floorplan.py`` and ``flow/pins.py`` from the synthesized netlist, the
LEF views, the slow-corner Liberty, ``flow/settings.tcl`` and
``flow/pin_order.txt``. The scripts write ``floorplan_plan.tcl`` and
``pins_plan.tcl`` into the layout build folder, and ``flow/floorplan.tcl`` and
``flow/pins.tcl`` apply them with the router's commands. This run shows that
the release 1.0 layout (``10d6c96``) comes out of the new flow unchanged.

Method
------

Synthesis of this tree gave the release netlist byte for byte. Before the
change, the Tcl stages of ``bf03766`` gave the release's first three DEF
files and ``pins.txt`` byte for byte as well. The layout folder was then
emptied and ``make final`` was run with four router threads. Each
stage's DEF and database, ``pins.txt`` and ``scan_chains.txt`` were then
compared with the release layout by ``cmp``. The flow's DEF files carry no
date, so every difference would show.

Results
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Release 1.0
     - Python plans
   * - die, core
     - 3,160.32 x 790.02 um, 3,120.00 x 744.66 um
     - the same
   * - SRAM origins (EG0, EG1, CB0, CB1)
     - x 20.16, 695.52, 1,370.88, 2,355.36 um at y 576.00 um, R0
     - the same
   * - sample channel
     - 2,170.36 to 2,340.36 um, 33 registers
     - the same
   * - lane regions
     - 18 slots of 111.8 um, band 380.0 to 501.0 um
     - the same
   * - ``3_pins.def`` (SHA-256)
     - ``649df69e1a25...``
     - ``649df69e1a25...``
   * - DEF and database of every stage, ``1_floorplan`` to ``12_final``
     - 26 files
     - all 26 identical
   * - ``12_final.def`` and ``final.def`` (SHA-256)
     - ``44cb9222c4dc...``
     - ``44cb9222c4dc...``
   * - flow timing at the finish stage
     - setup +0.921 ns slow, hold +0.057 ns fast
     - the same (``final_timing.txt`` identical)

The plan scripts report::

    floorplan: cells 619714 um2, scan growth 117486 um2, srams 459645 um2
    floorplan: die 3160.32 x 790.02 um, core 3120.00 x 744.66 um, utilization 0.515
    floorplan: 33 sample input registers in the channel
    floorplan: 18 lanes in 111.8 um slots, band 380.0 to 501.0 um
    pins: 136 pins on 4 segments, channel 2170.36 to 2340.36 um

The floorplan script took 2.0 s and the pin script 1.1 s. ``make final``
took 1 min 55 s and 2 min 24 s from an empty layout folder in two runs, both
with all 26 files identical. The clock tree stage took most of the
difference (52 s and 62 s).

Keeping the layout exact
------------------------

The scripts repeat the stages' arithmetic in the same order in double
precision, round halves away from zero as Tcl's ``round()`` does, and pass
the unrounded values to the router. A Tcl file of ``set`` commands carries
each value exactly. The netlist lists instances in another order than the
layout database, which sorts them by name (lane 10 comes after lane 0
there), and regions and group members are written in the order in which they
were made. The floorplan script therefore takes instances in the database's
order.

The first run of the new floorplan stage left out the timing set-up, which
the stage no longer needs for the sample registers. Its DEF was identical,
but ``1_floorplan.odb`` differed from the release in the layers' resistance
and capacitance, which the set-up stores in the database. The stages after it
read the timing set-up again, so ``2_scan.odb`` onward were identical all the
same. The floorplan stage reads the timing set-up again, and all 26 files
now match.

Sample registers
----------------

The floorplan stage found the channel's registers with the timer's fan-out
search from the sample ports. The script follows the netlist through the
Liberty's combinational arcs to the first pin with a timing check. On this
netlist every sample port drives the D pin of one register, so the channel
takes the same 33 registers. The search was also compared once with the
timer's (``get_fanout -endpoints_only -flat`` after the functional
constraints were read) from each of the 82 input port bits. It gave the same
instances for 79 of them:

.. list-table::
   :header-rows: 1

   * - Port
     - Timer
     - Script
   * - ``smp_*`` (33 bits)
     - 1 register each
     - the same
   * - ``cmd_data[*]``, ``cmd_valid``, ``rpt_ready``, ``sym_ready``
     - 8, 17, 13, 44 cells
     - the same
   * - ``clk_core``, ``clk_fab``
     - 7,759 and 339 cells
     - the same
   * - ``rst_core_n``, ``rst_fab_n``
     - 10 and 12 cells
     - 8,086 and 904 cells
   * - ``scan_mode``
     - none
     - 8,256 cells

The three differences are case analysis. ``scan_mode`` is held at 0, so the
timer stops at the A0 inputs of the reset multiplexers, while the script
propagates no constants and passes through them. A sample port whose path
crossed logic held by a constant would therefore put more cells into the
channel than the timer did. No such path exists in this netlist.

Checks
------

``make check-floorplan check-placed check-final`` passed, and the bad case
still fails with the same lines::

    FAIL signal_layers Metal2-TopMetal1 leaves Metal1 to Metal5
    FAIL signal_layers Metal2-TopMetal1 does not end on Metal5
    FAIL core_width 3120.00 um, not the frozen 3039.84 um
    FAIL core_height 744.66 um, not the frozen 763.56 um
    FAIL die_aspect of the frozen outline 3080.16 x 808.92 um is 3.8077:1, not 4:1 within one site

``make equivalence early`` proved the synthesized and the placed netlists
equal to the RTL, and the early sign-off passed its three checks (the lock
check does not apply in a work tree without the lock folder).

Each check of the new scripts was run once on a bad input. Every run stopped
with a non-zero exit, and no plan or database was written:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - the earlier 3,039.84 x 763.56 um core
     - ``the die of 3080.16 x 808.92 um is not 4.0:1 within one site``
   * - ``core_width 3120.10``
     - ``the frozen core_width of 3120.10 um is off the 0.48 um grid``
   * - ``sram_row`` without the channel
     - ``sram_row needs one channel with srams on both sides``
   * - CB1 pattern ``u_port2.*``
     - ``expected one RM_IHPSG13_1P_512x64_c2_bm_bist matching u_port2.*, found 0``
   * - ``core_width`` set by ``[expr ...]``
     - ``substitution on line 10 is not supported``
   * - pin order without ``sym_valid``
     - ``port sym_valid is listed 0 times in the pin order``
   * - pin order with ``sym_ready`` twice
     - ``port sym_ready is listed 2 times in the pin order``
   * - pin order with an edge named ``top``
     - ``the pin order names the segment top centre, which the floorplan lacks``
   * - floorplan plan naming a register that does not exist
     - floorplan stage: ``region sample_channel names u_capture.sample9\[0\]$_DFF_PP0_, which the netlist lacks``
   * - pin plan without ``sym_valid``
     - pins stage: ``port sym_valid has no place in the pin plan``

Not run
-------

The full sign-off, the GDS and the hand-off views were not rebuilt, and
``make test`` was not run as a whole. The routed DEF is identical to the one
that passed the release sign-off. The fan-out search propagates no constants,
as described above.
