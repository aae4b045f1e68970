First full sign-off
===================

The layout was taken from the synthesized netlist through clock trees,
routing and fill to a merged GDS with ``make gds``, and then judged by a whole
``signoff run`` with every check on eight cores. The first run was made on
the 16-lane netlist. Three further runs followed the fixes below, the last on
the 18-lane netlist of the current RTL. That last run ends SIGNOFF OPEN, with
the mutant score of the testbench as its only open item, and its figures are
recorded in ``runs/signoff.csv``.

The netlist under ``build/synth`` was still at 16 lanes when the 18-lane
runs were made. Those runs therefore read a netlist synthesized from the same
RTL by the same script into the layout's build folder, through a copy of the
configuration that differs only in ``files.synth``.

Flow
----

Each stage reads the database of the one before and saves its own, so a
changed script reruns the flow from its own stage. The times are those of
the last run, on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
     - Time (s)
   * - floorplan to repair
     - ``1_floorplan`` to ``7_placed``
     - as in the placement record, with a buffer at every port
     - 23
   * - ``cts``
     - ``8_cts``
     - root and trunk of ``clk_core``, both trees, ``clk_fab`` balanced,
       constraints read again, setup and hold repair
     - 49
   * - ``shift_hold``
     - ``9_shift``
     - hold repair against the shift constraints
     - 3
   * - ``groute``
     - ``10_groute``
     - global route, repair on the routes, antenna repair
     - 8
   * - ``droute``
     - ``11_route``
     - detailed route
     - 21
   * - ``finish``
     - ``12_final``
     - fill, final DEF and netlist, timing on extracted wires
     - 5
   * - GDS
     - ``revelstoke_each.gds``
     - merge of the DEF with the kit's cell and SRAM layouts in KLayout
     - 15

Clock trees
-----------

The ``clk_core`` root buffer (``sg13g2_buf_16``) stands at the centre of the
core, x = 1,540 um, on the middle of the lane band (y = 457.5 um). It drives
two trunk buffers at the quarter points, x = 780 and 2,300 um, on the same
line, and every sink and clock gate hangs on the trunk buffer of its side
(345 loads west, 147 east). The tree builder then grows the branches below
the trunk, with at most eight sinks under a leaf buffer because of the
library's fanout limit of 8, and with a skew aim of 0.3 ns. The four SRAM
clock pins are sinks of the same tree. The root, the trunk and the clock
gates of the RTL are kept.

``clk_fab`` has a tree of its own from its port on the west edge. In shift
mode both clock ports carry the tester clock and the paths between the two
domains are timed, so ten ``sg13g2_buf_2`` ahead of that tree bring its mean
latency at the slow corner to 1.905 ns, against 1.949 ns for ``clk_core``.

``make check-skew`` measures the ``clk_core`` skew on the routed database
with extracted wires. The latency of a sink is taken midway between its early
and late arrival, so the derates do not count as skew. The limit is 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks (SRAM pins)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow
     - 7,787 (4)
     - 1.515, ``u_grid[1]`` SRAM
     - 1.860
     - 0.345
   * - fast
     - 7,787 (4)
     - 0.672, ``u_grid[1]`` SRAM
     - 0.831
     - 0.159

The same target runs the check against a limit of 0.01 ns first and passes
only if that run fails, which it does at both corners::

    FAIL clk_core corner slow: 7787 sinks, 4 of them sram clock pins
    FAIL clk_core corner fast: 7787 sinks, 4 of them sram clock pins
    skew check failed the bad case as it should

Sign-off's own ``clock_skew_ns``, between registers joined by a path, is
0.245 ns.

Routing
-------

Signals route on Metal1 to Metal5 with tracks of 0.48 um in x and 0.42 um in
y on every one of them. The global router's capacity was cut by 0.8 on
Metal1, 0.55 on Metal2, 0.4 on Metal3 and 0.1 on Metal4 and Metal5. The
global route ends with no overflow. Its tightest gcells, in the finger
engine at (1,656, 346) um, are 89% full. On the global routes, before
repair, setup met by 0.800 ns at the slow corner and hold by 0.008 ns at the
fast corner. The repair on the routes raised hold to the 0.1 ns margin.

Global routing found no antenna fault. Detailed routing cured 72 nets with
metal jumpers and one diode, and ended with no violation after the first of
its iterations. The gaps in the rows hold 89,174 fill cells
(``sg13g2_fill_1`` to ``_8``) and no decap cells.

The GDS merge stops if a cell that the design places has no layout. With the
SRAM layouts left out of its inputs it stopped as it should::

    RuntimeError: gds: 2 cells have no layout, such as RM_IHPSG13_1P_512x32_c2_bm_bist,
    RM_IHPSG13_1P_512x64_c2_bm_bist

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (16 lanes)
     - Last run (18 lanes)
   * - verdict
     - FAIL in 12 checks
     - OPEN in mutants
   * - setup, func, slow / typical / fast (ns)
     - +0.933 / +3.269 / +3.792
     - +0.906 / +3.105 / +3.714
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - hold, func, slow / typical / fast (ns)
     - +0.206 / +0.104 / +0.046
     - +0.283 / +0.171 / +0.099
   * - hold, shift, slow / typical / fast (ns)
     - -0.572 / -0.417 / -0.330
     - +0.283 / +0.171 / +0.099
   * - hold TNS, shift, slow / typical / fast (ns)
     - -4.955 / -4.467 / -6.058
     - 0
   * - removal, shift, worst (ns)
     - -0.430
     - +0.220
   * - ``clk_core`` skew, own check, slow / fast (ns)
     - 0.377 / 0.166
     - 0.345 / 0.159
   * - IR drop, VDD / VSS
     - not run
     - 0.069% / 0.050%
   * - DRC markers
     - 0
     - 0
   * - LVS opens, shorts, port faults
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0
   * - antenna faults
     - 0
     - 0
   * - power, typical corner (mW)
     - not run
     - 17.84
   * - placed cells
     - 37,517
     - 39,419
   * - cell area (um2)
     - 796,275
     - 824,298
   * - core area (um2)
     - 2,277,798
     - 2,321,100
   * - utilization (cells and SRAMs)
     - 55.1%
     - 55.3%

The binding setup path is still the chip-buffer read into the finger read
register, now with the tree in front of both ends::

    setup/func/slow_1p08V_125C: 0.90573 ns, u_port0.u_sram.u_sram/A_DOUT[61]
      to u_port0.g_entry[0].value[61]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C: 0.098917 ns, u_energy.write_data[19]$_DFF_PP0_/Q
      to u_grid[0].u_grid_port.u_sram.u_sram/A_DIN[19]
    ir drop/VDD: 0.068833 % (at most 3), 0.826 mV at _26441_ (1794.72, 388.846)

Of the 17.84 mW, the clock network takes 5.05 mW and the SRAMs 2.82 mW.

Causes and fixes
----------------

Sign-off could not read the DEF of the placed layout (ODB-0421 on
``viaTop1Array``). The flow read the kit's technology LEF, whose generated
via rules are named otherwise than in the LEF that sign-off reads. The flow
now reads the platform's technology and cell LEFs, and ``--early`` on the
placed DEF passes.

Six checks of the first run ended in an error because sign-off's netlist
could not be read: each cell of the ``scan_en`` tree had the name of the net
that it drove (``scan_en_tree_1``), which a Verilog netlist cannot hold.
Parasitics failed on the same 1,133 nets. The cells are now named
``scan_en_buffer_N``, and the ``finish`` stage stops on any net that shares
its name with a cell. On the database of the first run that test stopped
with 1,133 such nets.

The electrical check found 68 ports that met logic with no buffer between
(``cmd_data[10]`` drove eight FIFO flops, for example). The repair stage now
puts a buffer on every port, and one on ``scan_mode``, which the port
buffering passes over because it is held by case analysis.

In shift mode, hold missed at 12 to 70 endpoints by up to 0.57 ns, all from
``clk_fab`` registers into ``clk_core`` registers, for example
``u_link.u_cmd_fifo.wr_gray[1]`` into its synchronizer. ``clk_fab`` reached
its registers at 0.87 ns and ``clk_core`` at 1.80 ns at the slow corner (mean latencies), and
the functional constraints, which the flow repaired against, false-path
those paths. The removal misses from ``rst_fab_n`` had the same cause. The
``clk_fab`` tree is now delayed to the mean latency of ``clk_core``, and the
new ``shift_hold`` stage repairs hold against the shift constraints as well.
It added 11 hold buffers in the last run.

The stages after the clock tree read the constraints again without
propagated clocks, so their repairs and reports used ideal clocks. They now
set ``clock_tree_built`` before the constraints are read, which also gives
the port budgets their reference pins.

The crossings check listed 25,294 crossings with no entry. The configuration
now names the Gray pointers of both link FIFOs as synchronized, the FIFO
words as qualified by them, and both reset pins as resets in the functional
mode.

The global route of the first 18-lane layout ended 3 tracks over the reduced
capacity on three gcell edges, with free tracks below them. A smaller cut on
Metal2 to Metal5 left no overflow, and detailed routing still took about 20 s.

Open and unchecked
------------------

* The mutant score is 80% (24 of 30) against a bar of 85%, and is an open
  item of the testbench. No layout check is open, so the sign-off pending
  list holds no row.
* DRC ran without the kit's extra rules (``[decks] extra_rules = false``,
  allowed over 10,000 cells) and without the density rules, because the
  layout has no metal fill. The insides of the SRAMs are black boxes.
* The stricter antenna deck that counts the kit's diodes apart was not run.
  Sign-off's antenna check and the router found no fault.
* The IR drop assumes that every TopMetal2 strap of the block is fed at its
  pin (14 shapes on VDD, 15 on VSS). It is a lower bound until the bumps of
  the modem ASIC are known.
* The skew check extracts with the nominal rules at both corners, and the
  flow's own timing after routing uses the same extraction. Sign-off scales
  capacitance by 1.12 and 0.88 at the slow and fast corners and agreed
  within 0.1 ns on setup and 0.02 ns on hold.
* 185 of 25,268 compare points of the rtl check rest on 20,000 random
  cycles rather than a proof.
