Area budget of release 2.1
==========================

The routed layout of release 2.1 (``build/eco/final.def``, the metal-only
ECO on release 2.0) holds 39,856 standard cells of 822,584 um2 and the four
SRAMs of 459,645 um2 in a core of 3,120.00 x 744.66 um. The compact
derivative keeps the function and the SRAMs on a core of 2,786.88 x
661.50 um, so this record splits the cell area of release 2.1 by kind, by
unit and by region, and carries each region into the derivative's
floorplan. Nothing in the design or the flow was changed. The tables were
written by ``make area-budget`` at ``85d4be1``, the last commit that builds
release 2.1's layout.

Method
------

``scripts/area_budget.py`` reads the routed DEF, the DEF of every stage of
release 2.0's own build, the LEF views, the synthesized netlist, the scan
swap of ``flow/settings.tcl`` and two floorplan plans. The tables of the
next five sections are its output, unedited, from this command::

    python3 scripts/area_budget.py --def build/eco/final.def \
      --stages build/release_2.0/source/build/layout \
      --lef $L/sg13g2_tech.lef --lef $L/sg13g2_stdcell.lef \
      --lef $S/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
      --lef $S/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
      --netlist build/release_2.0/source/build/synth/revelstoke_each.v \
      --settings flow/settings.tcl \
      --plan build/release_2.0/source/build/layout/floorplan_plan.tcl \
      --second-plan build/compact/layout/floorplan_plan.tcl \
      --signoff-area 822584 --out <tables>

with ``L=/opt/orfs/flow/platforms/ihp-sg13g2/lef`` and
``S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef``. It took 11 s. The area
of a cell is its master's LEF size.

The netlist must be the layout's own synthesis. ``build/synth`` holds the
synthesis of release 2.1's RTL, which lacks 30 of the layout's gate names
(and a shared name need not be the same gate), so the script stops on it
(``cell _46576_ of the layout is not in the netlist``). Release 2.0's
synthesis matches the layout.

A cell's kind follows its master and the name that the flow gave it. The
stage that added a cell is the earliest stage DEF after which its name is
present in every later DEF, because repair reuses the names of the cells it
removes. A register is split into its synthesized master, the scan swap's
growth to the scan flop and any resizing by repair.

Flops, clock gates and the other cells that keep their RTL hierarchy in the
name take their unit from it. Every other gate, repair and hold buffer
takes the unit that most of the cells on its nets belong to, counting each
neighbour once. The scan pins (``SCD``, ``SCE``) and nets of more than 64
pins take no part in this vote, because the chains and the reset and tie
nets cross units. Cells with no unit among their neighbours wait for the
next round, so the vote follows through unnamed gates one level at a time.
The clock tree, the port buffers, the scan-enable tree and the spare cells
are kept apart.

The regions are cut from each plan's core, SRAM halos, sample channel and
lane regions. The SRAM row is the four halos with their macros. The sample
channel and the two gaps run from the halos' lower edge to the core top,
between the halos, so the channel here is 15 um taller than its fence.
The staging band lies between the lane band and the halos over the lane
band's width, the west column west of the lane band below the halos, and
the south below the lane band east of the west column. The regions tile the
core, which the script checks. A cell's area is split between regions by the
overlap of its footprint.

Cells by kind
-------------

.. list-table:: Cell area by kind, release 2.1
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of cells (%)
   * - logic from synthesis
     - 21,497
     - 206,330
     - 25.1
   * - registers at their synthesized size
     - 8,127
     - 398,206
     - 48.4
   * - registers, scan swap growth
     - 8,127
     - 117,965
     - 14.3
   * - registers, resized by repair
     - 290
     - 457
     - 0.1
   * - clock gates
     - 179
     - 5,521
     - 0.7
   * - clock tree buffers (``clkbuf_*``)
     - 1,595
     - 20,515
     - 2.5
   * - clock root, trunks and ``clk_fab`` delay buffers
     - 14
     - 236
     - 0.0
   * - timing repair cells
     - 4,798
     - 36,811
     - 4.5
   * - port buffers
     - 120
     - 1,277
     - 0.2
   * - hold buffers
     - 1,403
     - 14,051
     - 1.7
   * - scan-enable tree
     - 1,169
     - 11,405
     - 1.4
   * - lockup latches
     - 1
     - 29
     - 0.0
   * - spare cells
     - 308
     - 5,109
     - 0.6
   * - tie cells
     - 639
     - 4,638
     - 0.6
   * - antenna diodes
     - 6
     - 33
     - 0.0
   * - standard cells
     - 39,856
     - 822,584
     - 100.0
   * - fill cells (not in the cell area)
     - 89,705
     - 982,137
     -
   * - SRAMs
     - 4
     - 459,645
     -

The sign-off's 822,584 um2 is every standard cell but the fill, antenna
diodes included. The script reproduces it as 822,583.6 um2. Without the six
diodes it would be 822,551 um2 (0.004% low), without the tie cells
817,946 um2 (0.56% low). The layout has no decap cells, and the library has
no tap cells. The 1,613 cells of the netlist that the layout lacks
(13,263 um2 at synthesis), 1,509 of them buffers and inverters, were
removed by placement and repair. The logic that stays grew by resizing from
205,020 to 206,330 um2.

Registers are 62.8% of the cell area, the scan swap alone 14.3%. Of the
repair buffers, 25,438 um2 (3,411 ``rebuffer*``) come from the timing-driven
global placement, before the first repair stage. The scan-enable tree takes
11,405 um2 in 1,169 buffers, close to the 14,051 um2 of the 1,403 hold
buffers, because it is built at a fanout of 8 over every scan flop.

.. list-table:: Repair and hold cells by the stage that added them (cells / um2)
   :header-rows: 1

   * - Stage that added the cell
     - ``fanout*``
     - ``hold*``
     - ``load_slew*``
     - ``rebuffer*``
     - ``remap*``
     - All
   * - ``5_place`` (global placement)
     -
     -
     -
     - 3411 / 25,438
     -
     - 3411 / 25,438
   * - ``6_stitch`` (scan stitching)
     - 404 / 3,050
     -
     - 153 / 1,276
     -
     -
     - 557 / 4,326
   * - ``7_placed`` (repair after placement)
     - 57 / 425
     - 312 / 4,897
     - 12 / 109
     - 268 / 1,950
     - 63 / 608
     - 712 / 7,989
   * - ``8_cts`` (clock tree and repair)
     - 90 / 666
     - 786 / 6,797
     - 68 / 1,005
     -
     - 19 / 194
     - 963 / 8,662
   * - ``9_shift`` (shift-mode hold)
     -
     - 4 / 29
     -
     -
     -
     - 4 / 29
   * - ``10_groute`` (repair on global routes)
     - 229 / 1,863
     - 301 / 2,328
     - 22 / 210
     -
     -
     - 552 / 4,402
   * - ``11_eco`` (repair on the routed layout)
     -
     -
     - 2 / 16
     -
     -
     - 2 / 16

Cells by unit
-------------

.. list-table:: Cell area by unit, release 2.1
   :header-rows: 1

   * - Unit
     - Cells
     - By name or kind (um2)
     - By connectivity (um2)
     - Area (um2)
     - Share (%)
   * - u_lane[\*]
     - 9,176
     - 107,971
     - 69,633
     - 177,604
     - 21.6
   * - one lane (mean of 18)
     - 510
     - 5,998
     - 3,869
     - 9,867
     - 1.2
   * - u_finger
     - 8,471
     - 120,806
     - 59,970
     - 180,776
     - 22.0
   * - u_cmd
     - 3,391
     - 61,780
     - 21,359
     - 83,139
     - 10.1
   * - u_link
     - 2,295
     - 57,520
     - 12,603
     - 70,123
     - 8.5
   * - u_search
     - 3,416
     - 56,816
     - 21,773
     - 78,589
     - 9.6
   * - u_search_code
     - 388
     - 9,206
     - 2,065
     - 11,271
     - 1.4
   * - u_port\*
     - 1,672
     - 28,482
     - 8,588
     - 37,070
     - 4.5
   * - u_peak
     - 3,841
     - 42,918
     - 29,724
     - 72,641
     - 8.8
   * - u_grid\*
     - 419
     - 5,922
     - 1,301
     - 7,223
     - 0.9
   * - u_energy
     - 2,339
     - 15,655
     - 20,000
     - 35,655
     - 4.3
   * - u_capture
     - 983
     - 14,831
     - 8,531
     - 23,362
     - 2.8
   * - u_finger_code
     - 198
     - 4,603
     - 1,083
     - 5,686
     - 0.7
   * - u_core_reset
     - 32
     - 127
     - 348
     - 475
     - 0.1
   * - u_fab_reset
     - 8
     - 127
     - 62
     - 189
     - 0.0
   * - top-level
     - 21
     - 236
     - 0
     - 236
     - 0.0
   * - spare cells
     - 308
     - 5,109
     - 0
     - 5,109
     - 0.6
   * - clock tree
     - 1,609
     - 20,751
     - 0
     - 20,751
     - 2.5
   * - port buffers and scan-enable tree
     - 1,289
     - 12,683
     - 0
     - 12,683
     - 1.5
   * - total
     - 39,856
     - 565,545
     - 257,039
     - 822,584
     - 100.0

257,039 um2 (31.2%) of the cells take their unit by the vote, 144,602 um2
in the first round, 84,009 um2 in the second and the rest in 27 more. The
21 cells under top-level (236 um2) are hold buffers behind the spare flops
and on the ``cmd_data`` inputs and the repeaters of one ``scan_in`` port,
whose neighbours have no unit. A lane holds 9,867 um2 on average.

Parts that follow the outline
-----------------------------

.. list-table:: Buffers that follow the outline
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Saving in the second plan's core (um2)
   * - repeaters on nets of 300 um or less
     - 1,783
     - 12,421
     - 0
   * - repeaters on nets over 300 um, along x
     - 2,746
     - 21,517
     - 2,297
   * - repeaters on nets over 300 um, along y
     - 187
     - 2,070
     - 231
   * - ``clk_fab`` delay buffers
     - 11
     - 100
     - 0
   * - clock buffers above the leaves, along x
     - 183
     - 3,649
     - 390
   * - clock buffers above the leaves, along y
     - 147
     - 2,908
     - 325
   * - clock leaf buffers
     - 1,268
     - 14,094
     - 0
   * - port buffers
     - 120
     - 1,277
     - 0
   * - remapped gates (``remap*``)
     - 82
     - 802
     - 0
   * - scan-enable tree
     - 1,169
     - 11,405
     - 0
   * - total
     - 7,696
     - 70,244
     - 3,243

A repeater's net is the tree of nets that repair buffers join, and its
length is the larger side of the box around the tree's other pins. A
repeater on a net over 300 um is assumed to scale with the core in that
axis, so the compact core saves 10.7% of those along x and 11.2% of those
along y. Clock buffers above the leaves are assumed to scale the same way,
along the longer side of the net they drive. Leaf buffers, port buffers
(one per port) and the scan-enable tree (set by the flop count) are not
expected to shrink. On these assumptions the smaller outline saves about
3,200 um2, 0.4% of the cell area, so the derivative must be budgeted at
release 2.1's full cell area.

Regions
-------

.. list-table:: Cell area by region, release 2.1, split by footprint overlap
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Density (%)
     - Repair and hold buffers (um2)
     - Scan-enable tree (um2)
     - Area in the second plan (um2)
     - Density there (%)
   * - SRAM row (macros and halos)
     - 514,315
     - 0
     - 0.0
     - 0
     - 0
     - 514,315
     - 0.0
   * - gap EG0/EG1
     - 47,194
     - 14,222
     - 30.1
     - 1,218
     - 147
     - 21,047
     - 67.6
   * - gap EG1/CB0
     - 47,194
     - 11,309
     - 24.0
     - 376
     - 78
     - 21,047
     - 53.7
   * - sample channel
     - 35,078
     - 3,284
     - 9.4
     - 222
     - 51
     - 18,637
     - 17.6
   * - staging band
     - 120,780
     - 65,424
     - 54.2
     - 10,154
     - 1,615
     - 108,396
     - 60.4
   * - lane band
     - 243,492
     - 108,806
     - 44.7
     - 835
     - 0
     - 245,842
     - 44.3
   * - west column
     - 595,920
     - 287,602
     - 48.3
     - 16,196
     - 3,984
     - 446,184
     - 64.5
   * - south
     - 719,366
     - 331,936
     - 46.1
     - 21,861
     - 5,530
     - 468,054
     - 70.9
   * - core
     - 2,323,339
     - 822,584
     - 44.1
     -
     -
     - 1,843,521
     - 59.4

In the derivative's plan (``build/compact/layout/floorplan_plan.tcl``)
each region keeps release 2.1's cell area. A plan computed by hand from
the same rules (120 um channel, CB1 flush east, equal gaps, 15 um halos,
lane density 0.45) gives the same regions to the last digit. The lane band
stays at 44%, because its height is sized from the lanes. The west column
rises from 48% to 65% and the south from 46% to 71%, the staging band from
54% to 60%. The two gaps narrow from 228.7 um to 102.0 um between the
halos. Their cells still fit by area, at 68% and 54%, but the EG0/EG1 gap
would then be nearly as dense as the south while it also carries the
signals that cross the SRAM row. The core less the SRAMs is filled to
59.4% on average, against 44.1% in release 2.1.

Outline
-------

.. list-table:: 4:1 outlines at release 2.1's cell and SRAM area
   :header-rows: 1

   * - Rows
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
     - Aspect
     - Utilization (%)
   * - 174
     - 2,772.00 x 657.72
     - 1,823,200
     - 2,812.32 x 703.08
     - 1,977,286
     - 4.0000
     - 70.3
   * - 175
     - 2,786.88 x 661.50
     - 1,843,521
     - 2,827.20 x 706.86
     - 1,998,435
     - 3.9997
     - 69.6
   * - 176
     - 2,802.24 x 665.28
     - 1,864,274
     - 2,842.56 x 710.64
     - 2,020,037, over 2,000,000
     - 4.0000
     - 68.8

The outline follows the specification's derivation for release 1.0. 175
rows is the largest count whose 4:1 die stays under 2,000,000 um2, with a
core of 2,786.88 x 661.50 um, a die of 2,827.20 x 706.86 um
(1,998,435 um2) and 69.6% utilization at release 2.1's cell and SRAM area.

Area recovery
-------------

The measures below are planned, with estimates from the tables above, for a
slot smaller than the derivative's. None was applied, because the first
layout at 175 rows closed at 69.2% with +1.128 ns of setup slack and passed
every sign-off check but the record, which had no row yet
(``runs/compact_layout.rst``).

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (um2)
     - Cost
   * - hold margin 0.05 ns instead of 0.1 ns, about 40% of the 14,051 um2 of
       hold buffers
     - 5,600
     - hold slack at sign-off moves from about +0.08 ns toward +0.03 ns
   * - global placement without timing drive, or with a lower buffering
       effort, against its 3,411 ``rebuffer*`` cells (25,438 um2) added with
       +1 ns of setup slack to spare
     - 12,000, half of them
     - setup margin, and a placement that follows the nets less
   * - transition repair margin 10% instead of 20%
     - 3,000
     - transitions that miss after detailed routing
   * - a larger fanout for the scan-enable tree (1,169 cells, 11,405 um2,
       ``sg13g2_buf_2`` leaves at a fanout of 8) where shift timing allows
     - 2,000
     - shift-mode transitions
   * - the shorter long axis (repeaters and clock tree), which the layout
       takes by itself
     - 2,300 and 700
     - none

Together they come to about 25,000 um2, 3% of the cell area or 1.4 points of
utilization. Synthesis settings for area were not tried, because the
derivative's synthesis is release 2.1's.

Crossings of the SRAM row
-------------------------

The SRAMs block Metal1 to Metal4, so every net between the row's height and
the rest of the core passes one of the three openings or crosses an SRAM on
Metal5. ``scripts/row_crossings.py`` counts the nets with a terminal in an
opening above the halos' lower edge and another south of it, from the
floorplan plan, the stage DEFs, the kit's LEF views and the flow settings.
The tracks are the vertical Metal2 and Metal4 tracks between the SRAM
bodies, less the global router's layer adjustment (Metal2 0.55, Metal4 0.1).
``make row-crossings-compact`` writes the derivative's table into
``build/compact/layout/reports/row_crossings.txt``, and ``make
row-crossings`` writes that of release 2.1's floorplan as the current flow
builds it (``build/layout``, not the ECO layout).

.. list-table::
   :header-rows: 1

   * - Layout and stage
     - Opening
     - Width (um)
     - Nets (signal/clock/reset)
     - Tracks
     - Nets per track
   * - compact, pins placed (``3_pins.def``)
     - EG0/EG1
     - 132.00
     - 0
     - 369
     - 0.00
   * - compact, pins placed
     - EG1/CB0
     - 132.00
     - 0
     - 369
     - 0.00
   * - compact, pins placed
     - channel
     - 120.32
     - 38 (35/1/2)
     - 337
     - 0.11
   * - compact, routed (``final.def``)
     - EG0/EG1
     - 132.00
     - 155 (143/9/3)
     - 369
     - 0.42
   * - compact, routed
     - EG1/CB0
     - 132.00
     - 157 (134/19/4)
     - 369
     - 0.43
   * - compact, routed
     - channel
     - 120.32
     - 64 (55/6/3)
     - 337
     - 0.19
   * - release 2.1, routed
     - EG0/EG1
     - 258.72
     - 194 (180/9/5)
     - 726
     - 0.27
   * - release 2.1, routed
     - EG1/CB0
     - 258.72
     - 148 (132/9/7)
     - 726
     - 0.20
   * - release 2.1, routed
     - channel
     - 200.00
     - 55 (46/7/2)
     - 561
     - 0.10

Before placement only the channel has terminals in the row. Its 38 nets are
the 32 sample register outputs, ``sample_valid``, ``clk_core``,
``rst_core_n``, the synchronized core reset, ``scan_en`` and ``scan_mode``.
After placement the gaps hold cells as well, mostly of the grid ports and the
CB0 read-data path, so the compact gaps carry 155 and 157 nets, at most 0.43
nets per track against release 2.1's 0.27. The terminal places use each
cell's lower edge and centre, not its pin shapes, and the tracks count no
blockage in the openings but the SRAMs.

Checks
------

The script stops with a message and a non-zero exit on a missing file, a
line it cannot read, a component count that does not match its section,
a net that reaches an unknown cell or port, a master that the LEF lacks, a
synthesized cell that the netlist lacks, a cell outside the core, regions
that do not tile the core, and when no sum of the cells is within 0.1% of
the given sign-off area. It was run once on each of these faulty inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - one inverter (``_29612_``) removed, with its count and connections
     - passes, 822,578 um2 in 129,564 components, 5.4 um2 less
   * - the same cell removed, the component count kept
     - ``COMPONENTS 129565 declared, 129564 read``, exit 1
   * - ``garbage`` inside a component's placement
     - ``cannot read component '- _29612_ sg13g2_inv_1 + PLACED garbage ...``, exit 1
   * - a stray line inside a net's connections
     - ``cannot read 'GARBAGE ( 1 2 )' in net _00001_``, exit 1
   * - a cell of master ``sg13g2_nand9_1``
     - ``master sg13g2_nand9_1 is not in the LEF files``, exit 1
   * - the routed DEF missing
     - ``missing input``, exit 1
   * - release 2.1's netlist instead of the layout's own
     - ``cell _46576_ of the layout is not in the netlist``, exit 1
   * - sign-off area given as 830,000 um2
     - ``no sum of the cells is within 0.1%``, exit 1

The unit vote was not compared with the power analysis's own attribution,
and the savings of the outline table rest on the stated scaling, not on a
layout of the derivative. Of the derivative's build only its floorplan plan
was read for the budget, and its stage DEFs for the row crossings.
