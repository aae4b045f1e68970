Runs
====

Each row is one run that decided something. Slack figures are at the slow
corner for setup and the fast corner for hold, in ns. The record of each run
is the file named in its first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synthesis.rst`` (16 lanes)
     - before ``17b09e7``
     - synthesis, placement
     - +0.87
     - 0
     - +0.10
     - not run
     - not run
     - 605,149
   * - ``placement.rst`` (18 lanes)
     - ``bb02555``
     - placement
     - +0.828
     - 0
     - +0.100
     - not run
     - not run
     - 623,344 (synthesis)
   * - ``first_pass.rst`` (18 lanes)
     - after ``8b96c66``
     - GDS, full sign-off
     - +0.906
     - 0
     - +0.099
     - 0
     - 0
     - 824,298
   * - ``clean_signoff.rst`` (18 lanes)
     - ``1de8109``
     - GDS, full sign-off, own checks
     - +0.906
     - 0
     - +0.099
     - 0
     - 0
     - 824,298
   * - ``review_fixes.rst`` (18 lanes)
     - ``1a49f6e``
     - GDS, sign-off stopped after the slew failure
     - passed, not recorded
     - 0
     - passed, not recorded
     - not recorded
     - not run
     - not recorded
   * - ``review_fixes.rst`` (18 lanes)
     - ``b45969c``
     - GDS, full sign-off, record failed (core had shrunk)
     - +0.922
     - 0
     - +0.096
     - 0
     - 0
     - 816,260
   * - ``review_fixes.rst`` (18 lanes)
     - ``227d37e``
     - GDS, SIGNOFF PASS, own checks
     - +0.867
     - 0
     - +0.080
     - 0
     - 0
     - 822,469
   * - ``review_fixes.rst`` (18 lanes)
     - ``7fda842``
     - GDS, SIGNOFF PASS, own checks
     - +0.867
     - 0
     - +0.080
     - 0
     - 0
     - 822,469
   * - ``bench_time.rst`` (18 lanes)
     - ``2fe7c04`` with the bench change
     - bench and coverage on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``outline_4to1.rst`` (3.81:1 die)
     - ``2fe7c04``
     - GDS, SIGNOFF PASS, own checks
     - +0.867
     - 0
     - +0.080
     - 0
     - 0
     - 822,469
   * - ``outline_4to1.rst`` (4:1 die, limits, first try)
     - before ``25f03d4``
     - GDS, sign-off failed electrical (35 pins over 1.0 ns)
     - +1.028
     - 0
     - +0.093
     - 0
     - 0
     - 814,725
   * - ``outline_4to1.rst`` (4:1 die, without limits)
     - before ``25f03d4``
     - GDS, power only
     - +0.870 (flow)
     - 0
     - +0.075 (flow)
     - 0
     - not run
     - 1,277,260 (flow, with SRAMs)
   * - ``outline_4to1.rst`` (4:1 die, limits)
     - ``25f03d4``
     - GDS, SIGNOFF PASS
     - +0.908
     - 0
     - +0.081
     - 0
     - 0
     - 819,350
   * - ``mutants.rst`` (18 lanes)
     - ``2fe7c04``
     - sign-off lock, design, bench, coverage and mutants; proofs of the
       surviving mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``handoff_constraints.rst`` (hand-off views)
     - ``2fe7c04``, again at ``f0f679d``
     - hand-off constraints and readback on the routed layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_1.0.rst`` (release 1.0)
     - ``10d6c96``
     - clean checkout: GDS, SIGNOFF PASS, own checks, hand-off, release
       bars, CI
     - +0.908
     - 0
     - +0.081
     - 0
     - 0
     - 819,350
   * - ``python_floorplan.rst`` (floorplan and pin plans in Python)
     - after ``bf03766``
     - routed DEF through the finish stage, identical to release 1.0, with
       the floorplan checks, equivalence and the early sign-off
     - +0.921 (flow)
     - 0
     - +0.057 (flow)
     - 0
     - 0 (router)
     - 1,278,995 (flow, with SRAMs)
   * - ``ir_feed.rst`` (static drop with a given feed)
     - ``bf03766`` with the script change, release layout of ``10d6c96``
     - static drop of the routed layout, sign-off ir check with three feeds
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``clip_count_function.rst`` (saturated-symbol count)
     - after ``bf03766``
     - sign-off lock, design, bench, coverage and mutants; own RTL checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``eco_clip_count.rst`` (release 1.1 ECO, first sign-off)
     - before ``41b475c``, without its scan-enable and clock-depth rules
     - ECO on the release 1.0 layout, full sign-off, failed electrical
       (scan enable 1.088 ns) and frozen (start database unreadable)
     - +0.561
     - 0
     - +0.084
     - 0
     - 0
     - 822,610
   * - ``eco_clip_count.rst`` (release 1.1 ECO)
     - ``dc769ab``
     - ECO on the release 1.0 layout, full sign-off, all checks but record
       (figures not yet recorded)
     - +0.813
     - 0
     - +0.080
     - 0
     - 0
     - 822,518
   * - ``release_1.1.rst`` (release 1.1)
     - ``afe59bd``, clean clone, empty build
     - release 1.0 rebuilt, ECO, GDS, full sign-off (``SIGNOFF PASS``, 31
       checks), own checks, hand-off, release bars, CI
     - +0.813
     - 0
     - +0.080
     - 0
     - 0
     - 822,518
   * - ``mutant_draws.rst`` (release 1.2 bench)
     - ``4e56df6`` to ``71f6706``
     - sign-off lock, design, bench, coverage, gatesim and mutants with the
       default draw and ``--seed 2``, ``3`` and ``4``; ``make
       check-mutants``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_1.2.rst`` (release 1.2)
     - ``280617b``, clean clone, empty build
     - release 1.0 rebuilt, ECO, GDS, full sign-off (``SIGNOFF PASS``, 31
       checks), own checks, hand-off, release bars, CI
     - +0.813
     - 0
     - +0.080
     - 0
     - 0
     - 822,518
   * - ``power_analysis.rst`` (release 1.2 power)
     - sign-off run of ``280617b``
     - sign-off power split by unit, clock gate, tree level and SRAM access,
       and the workload on the RTL with a monitor
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``power_recovery.rst`` (release 1.2 tree on the release 2.0 RTL)
     - ``cceac78`` to ``719364e``, flow variants in scratch folders
     - routed, sign-off power check only (16.00 mW)
     - +0.92 (flow)
     - 0
     - +0.068 (flow)
     - 0
     - not run
     - not run
   * - ``power_recovery.rst`` (release 2.0 layout)
     - ``680b9e4``
     - routed, full sign-off (``SIGNOFF PASS``, 29 checks, 15.09 mW), own
       checks, hand-off
     - +1.010
     - 0
     - +0.081
     - 0
     - 0
     - 822,584
   * - ``release_2.0.rst`` (release 2.0)
     - ``f9fb761``, clean clone, empty build
     - synthesis, layout, GDS, full sign-off (``SIGNOFF PASS``, 30 checks),
       own checks, hand-off, release bars, CI
     - +1.010
     - 0
     - +0.081
     - 0
     - 0
     - 822,584
   * - ``eco_symmetric_range.rst`` (release 2.1 ECO, first mapping)
     - scratch, before ``68fd83e``
     - routed ECO, flow timing only
     - +0.50 on the new logic (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0
     - 822,584
   * - ``eco_symmetric_range.rst`` (release 2.1 ECO, wire-length mapping)
     - ``726146f``
     - routed ECO, full sign-off (``SIGNOFF FAIL`` on the record only)
     - +0.893
     - 0
     - +0.081
     - 0
     - 0
     - 822,584
   * - ``eco_symmetric_range.rst`` (release 2.1 ECO)
     - ``68fd83e``
     - routed ECO, full sign-off with ``--record`` (``SIGNOFF PASS``, 30
       checks), own checks, hand-off
     - +1.010
     - 0
     - +0.081
     - 0
     - 0
     - 822,584
   * - ``release_2.1.rst`` (release 2.1)
     - ``351ed1c``, clean clone, empty build
     - release 2.0 rebuilt, ECO, GDS, full sign-off with ``[frozen]``
       (``SIGNOFF PASS``, 30 checks), own checks, hand-off, release bars
       (31 checks), CI
     - +1.010
     - 0
     - +0.081
     - 0
     - 0
     - 822,584
   * - ``area_budget.rst`` (release 2.1's area for the compact outline)
     - ``80cef12``
     - analysis of release 2.1's routed layout, no new layout
     - 
     - 
     - 
     - 
     - 
     - 822,584
   * - ``compact_layout.rst`` (compact, attempt 1, release 2.1's settings)
     - before ``3cdf363``
     - GDS, full sign-off (``SIGNOFF FAIL`` on the record only, no row yet)
     - +1.128
     - 0
     - +0.080
     - 0
     - 0
     - 816,279
   * - ``compact_layout.rst`` (compact, attempt 2, the derivative's layout)
     - ``3cdf363``
     - GDS, full sign-off with ``--record`` (``SIGNOFF PASS``, 29 checks),
       own checks, hand-off
     - +1.144
     - 0
     - +0.086
     - 0
     - 0
     - 816,600
   * - ``release_3.0.rst`` (release 3.0)
     - ``69aa562``, clean clone, empty build
     - release 2.1 (``SIGNOFF PASS``, 31 checks) and the compact derivative
       (``SIGNOFF PASS``, 30 checks) from the RTL to GDS, own checks,
       hand-offs, release bars of both, CI
     - +1.144
     - 0
     - +0.086
     - 0
     - 0
     - 816,600
   * - ``power_grades.rst`` (122.88 MHz grade)
     - ``c6ebc79`` on release 3.0's layout
     - power check and full sign-off of ``revelstoke_each_compact_x100``
       (``SIGNOFF PASS``, 29 checks with ``--record``), power analysis of
       both grades
     - +0.805 at 8.138 ns
     - 0
     - +0.086
     - 0
     - 0
     - 816,600
   * - ``release_3.1.rst`` (release 3.1)
     - ``b32bf78``, clean clone, empty build
     - release 2.1 (``SIGNOFF PASS``, 31 checks) and both grades of the
       compact derivative (``SIGNOFF PASS``, 30 checks each) from the RTL to
       GDS, own checks, hand-offs, release bars of all three, CI
     - +1.144 at 8.477 ns, +0.805 at 8.138 ns
     - 0
     - +0.086
     - 0
     - 0
     - 816,600
