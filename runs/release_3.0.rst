Release 3.0
===========

Release 3.0 is commit ``69aa562``. It adds the compact derivative
``revelstoke_each_compact``: release 2.1's RTL and synthesized netlist laid
out anew on a die of 2,827.20 x 706.86 um (1,998,435 um2, 175 rows) for the
next ASIC's slot of at most 2,000,000 um2 (``runs/area_budget.rst``,
``runs/compact_layout.rst``). Release 2.1 stays in the same repository as the
hand-off of the current ASIC.

The derivative's figures in ``runs/signoff.csv`` were recorded with
``--record`` (``SIGNOFF PASS``, 29 checks) on the layout built from
``3cdf363``, whose stage databases and ``final.def`` the settings of
``45dc6e4`` reproduce byte for byte; release 2.1's rows were left as they
were. The release commit was then cloned into a new folder beside the locked
limits, with an empty ``build`` folder, and built and judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff`` (release 2.1)
     - release 2.0 rebuilt from ``f9fb761`` by its own flow, the source and
       patch checks, synthesis, the ECO's mapping, routing and GDS;
       ``SIGNOFF PASS`` with 31 checks passed (``[frozen]``, lock and record
       included; rebuilt, levels and faults not applicable), every own check
       passed, every hand-off view written and read back
     - 56 min 52 s
   * - ``make signoff-compact``
     - synthesis, the derivative's layout flow to routing and GDS;
       ``SIGNOFF PASS`` with 30 checks passed (lock and record included;
       frozen, rebuilt, levels and faults not applicable), every own check
       passed, every hand-off view written and read back
     - 45 min 9 s
   * - ``signoff run signoff/revelstoke_each.toml --release --out
       build/release21`` on that build
     - ``SIGNOFF PASS``, 31 checks passed (``[frozen]``, lock and record
       included), release mode
     - 26 min 49 s
   * - ``signoff run signoff/revelstoke_each_compact.toml --release --out
       build/release30`` on that build
     - ``SIGNOFF PASS``, 30 checks passed (lock, goals and record
       included), release mode
     - 24 min 59 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, the system's ``PATH``
     - ``make test`` passed: 34 model tests; lock not applicable without
       the locked limits beside the clone; design, bench, coverage and
       mutants passed; then for each configuration placement, the floorplan
       check (and its bad case), the synthesized and placed netlists proved
       equal to the RTL, and the early check
     - 11 min 30 s

The two ``make`` runs went side by side, beside a third clean build of
release 2.1 from its own commit ``351ed1c`` (for the GDS comparison below),
on 15 cores with each router pinned to four of them, so their times are
longer than alone (release 2.1's ``make signoff`` took 27 min 43 s at its
release, ``runs/release_2.1.rst``). The release runs came after them, beside
the kit's extra DRC rules and the stricter antenna deck, and CI after the
release runs, beside the extra DRC rules.

Release 2.1 unchanged
---------------------

The derivative reaches the flow, the layout scripts and synthesis through
variables whose defaults are release 2.1's. In the clean build of release
3.0, release 2.1's files came out as those of its recorded run:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Against release 2.1
   * - ``build/synth/revelstoke_each.v``
     - ``4b5189bb72adab39932d90818902a835eb8bfc4cd11d98273331657d7325ff5d``
     - identical to the recorded run's
   * - ``build/eco/final.def``
     - ``0f978f21aa19b46a6ea6c70a58bd41e51843034eb121d40a59b6e559ea0b0693``
     - identical to the recorded run's

``scripts/handoff_manifest.py --compare runs/handoff_manifest_2.1.rst`` on this
build's ``build/handoff`` found 18 of the 19 views identical by SHA-256 to
release 2.1's manifest: the netlist, the three SPEF and Liberty views, the
LEF, the nine constraint files, the pin order, supply pins, scan listing and
``clock_insertion.rst``. The GDS, whose bytes hold the dates of its library
and cells, was compared layer by layer against the GDS of the clean build of
``351ed1c`` made beside it, whose ``final.def`` and netlist have the same
checksums as above: 0 of 37 layers changed. The LEF compared by geometry,
obstructions and antenna figures: identical, 0 of 1,065 lines differ. The
listing ``doc/spares.rst``, regenerated from this build's ECO ``final.def``,
is byte for byte the committed one, and the release commit changes none of
release 2.1's pictures (``runs/floorplan.png``, ``runs/placed.png``,
``runs/routed.png``, ``runs/eco_spares.png``) against ``351ed1c``.

The derivative in the clean build
---------------------------------

The derivative's synthesized netlist is release 2.1's, byte for byte (the
same SHA-256 as above). Its ``final.def`` has SHA-256
``32eb7ad38d6ef2ab197e09a3afa674eb8768526f9734951674a6295131a720dc``, and
its hand-off views equal those of the recorded layout, all but the GDS by
SHA-256 (``runs/handoff_manifest_3.0.rst``, then ``runs/handoff_manifest_compact.rst``, is written from this build,
and only the GDS line changed). The sign-off's figures of this build equal
the recorded ones: setup +1.144 ns, hold +0.086 ns, 15.260 mW, 816,600 um2,
69.2%, IR drop 0.058%. ``doc/spares_compact.rst``, regenerated from this
build, is byte for byte the committed one.

Own checks
----------

These lines are from the logs of the two ``make`` runs. Each check was also
seen to fail on its bad input in the same run.

Release 2.1 (``make signoff``)::

    the source check failed the bad patch as it should
    the patch check failed the bad patch as it should
    SIGNOFF PASS revelstoke_each: 31 passed; not applicable: rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output
    reset check passed: 739 samples after release (fab_first), no unknown control output
    chip time check passed: 8880 instants, 3 reports
    clipped count check passed
    discard count check passed
    every mutant proof failed its bad input as it should
      skew     0.451 ns, limit 0.600 ns
      skew     0.215 ns, limit 0.600 ns
    floorplan check passed
    scan listing: 8171 scan flops on 8 chains in build/handoff/revelstoke_each_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models
    ends    VDD       28     2.432   0.2027  ...
    ends    VSS       28     2.136   0.1780  ...

The derivative (``make signoff-compact``)::

    SIGNOFF PASS revelstoke_each_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output
    reset check passed: 739 samples after release (fab_first), no unknown control output
      skew     0.524 ns, limit 0.600 ns
      skew     0.219 ns, limit 0.600 ns
    floorplan check passed
    scan listing: 8176 scan flops on 8 chains in build/compact/handoff/revelstoke_each_compact_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models
    ends    VDD       24     2.299   0.1916  ...
    ends    VSS       26     2.239   0.1866  ...

``make equivalence-routed`` proved each routed netlist equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0 (exit code 0; the log line is in ``tools/README.rst``).
The derivative's readback compares its views with
``build/signoff/revelstoke_each_compact``, its own sign-off run. The
derivative's chip-time, clipped-count, discard-count, link and mutant checks
are checks of the RTL, which is release 2.1's, and ran in release 2.1's
``make signoff``.

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1 (this build)
     - Release 3.0, compact (this build)
   * - sign-off
     - ``SIGNOFF PASS`` in both modes, every check
     - 31 checks, ``[frozen]`` included
     - 30 checks
   * - die
     - at most 2,000,000 um2, aspect 3.98 to 4.02
     - 3,160.32 x 790.02 um (current ASIC)
     - 2,827.20 x 706.86 um, 1,998,435 um2, 3.9997
   * - setup, slow corner, 8.477 ns
     - slack 0 or more
     - +1.010 ns
     - +1.144 ns
   * - hold, fast corner, both modes
     - slack 0 or more
     - +0.081 ns
     - +0.086 ns
   * - ``clk_core`` skew (``make check-skew``), slow and fast
     - 0.6 ns
     - 0.451, 0.215 ns
     - 0.524, 0.219 ns
   * - mean insertion delay, ``clk_core`` and ``clk_fab``, slow, typical,
       fast
     - recorded
     - 1.804, 1.118, 0.726 ns and 1.936, 1.201, 0.800 ns
     - 1.876, 1.167, 0.764 ns and 1.963, 1.216, 0.807 ns
   * - transitions
     - 1.0 ns data, 0.3 ns clock, 150 ps at clock pins (typical)
     - no net over
     - no net over; worst clock pin 131 ps
   * - static IR drop, sign-off and ends-fed
     - 3% a rail
     - 0.072%, 0.203%
     - 0.058%, 0.192%
   * - power on the workload
     - 15.5 mW
     - 15.092 mW
     - 15.260 mW
   * - function
     - bench bit-exact, routed netlist equal to the RTL
     - 11 and 22 gate-level runs; equivalent
     - 11 and 22 gate-level runs; equivalent
   * - scan
     - eight chains within one flop, shift simulation
     - 8,171 flops listed, passes
     - 8,176 flops listed (47 spare flops), passes
   * - DRC, LVS, antenna, routing
     - none
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - throughput, cells
     - 24,576 cycles and 1.05; 62,000 cells
     - 14,924 cycles (1.025); 30,315 logic cells
     - 14,924 cycles (1.025); 30,315 logic cells

The insertion delays are those of the hand-off's ``clock_insertion.rst``
(``doc/integration.rst``).

Power by unit
-------------

``make power-analysis`` and ``make power-analysis-compact`` in this build,
each on its own sign-off run (``build/signoff/revelstoke_each`` and
``build/signoff/revelstoke_each_compact``), in mW at the typical corner on
the workload:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Release 3.0, compact
   * - lanes
     - 6.974
     - 6.980
   * - broadcast and code generator
     - 1.141
     - 1.124
   * - searcher
     - 0.616
     - 0.642
   * - energy and peak search
     - 0.332
     - 0.356
   * - grid ports and SRAMs
     - 0.446
     - 0.435
   * - chip-buffer ports and SRAMs
     - 3.016
     - 2.971
   * - capture
     - 0.071
     - 0.074
   * - finger engine
     - 0.435
     - 0.377
   * - link, command and resets
     - 0.783
     - 0.768
   * - spare cells
     - 0.012
     - 0.015
   * - clock tree shared above the gates
     - 1.267
     - 1.519
   * - **total**
     - **15.092**
     - **15.260**

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.1
     - Release 3.0, compact
   * - clock tree buffers
     - 2.995
     - 3.181
   * - clock gates
     - 0.443
     - 0.454
   * - flops
     - 6.602
     - 6.620
   * - logic
     - 2.206
     - 2.156
   * - SRAMs
     - 2.847
     - 2.849

The derivative draws 0.168 mW more. The clock tree shared above the gates
takes 0.252 mW more over the denser core, where the sign-off's mean
``clk_core`` arrival at the slow corner is 0.14 ns later (1.985 against
1.845 ns); the finger engine's own clock buffers
take 0.058 mW less, and the chip-buffer ports' logic 0.033 mW less.

Extra rules
-----------

On the derivative's release GDS, run apart from the ``make`` runs:

* the stricter antenna deck (the kit's antenna deck in which a diode reached
  only through upper metal no longer counts, run from a temporary copy):
  no marker, in 37 min 20 s beside the release runs;
* the kit's extra DRC rules, through a copy of the configuration with
  ``extra_rules = true`` and ``--only drc``, found nothing in 2 h 34 min
  (9,235 s), most of it the full rule set on one core after the other runs
  had ended; its report of the full rule set holds no item::

    PASS  drc          3 of 3 items passed, 9230 s

Not run
-------

* The density rules (no fill).
* No scan patterns were generated. The shift simulation passed on both
  routed netlists.
* No outline smaller than 175 rows was laid out, and no area recovery was
  tried (``runs/compact_layout.rst``).
