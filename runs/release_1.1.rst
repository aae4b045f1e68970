Release 1.1
===========

Release 1.1 is commit ``afe59bd``. It adds the clipped-symbol count of the
status report as a functional ECO on the routed layout of release 1.0
(``runs/eco_clip_count.rst``). The commit was cloned, with its history, into
a new folder whose ``build`` pointed to an empty folder, and built and
judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - release 1.0 rebuilt from ``10d6c96``, the source patch checked,
       the ECO applied, ``SIGNOFF PASS`` with 31 checks passed (``frozen``
       included; rebuilt, levels and faults not applicable), every own check
       passed, every hand-off view written
     - 20 min 37 s
   * - ``signoff run signoff/revelstoke_each.toml --release``
     - ``SIGNOFF PASS``, 31 checks passed, lock, frozen and record included
     - 11 min 21 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, ``PATH`` alone
     - ``make test`` passed
     - 7 min 3 s

CI ran beside the sign-off. It runs the whole flow from the release 1.1 RTL
as far as placement, which is where a change of RTL that is not an ECO
would start:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 30,416 logic cells, 8,125 flops, 621,577 um2 of standard cells
   * - placement, repair and scan stitching
     - setup +0.887 ns, hold +0.100 ns (the flow's estimate), chains of
       1,015 and 1,016 flops, floorplan check passed
   * - equivalence with the RTL
     - synthesized and placed netlists both EQUIVALENT
   * - early sign-off of the placed layout
     - passed

Release 1.0's flow from RTL gave 30,295 logic cells and 8,094 flops.

Own checks
----------

These lines are from the log of ``make signoff``. Each check was also seen
to fail on its bad input in the same run.

::

    the source check failed the bad patch as it should
    SIGNOFF PASS revelstoke_each: 31 passed; not applicable: rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output
    reset check passed: 739 samples after release (fab_first), no unknown control output
    chip time check passed: 8880 instants, 3 reports
    clipped count check passed
    695 fabric and 408 core resets, 16464 packets, 4476 attempts pushed, 6256 configurations committed
    373 packets cut by a fabric reset, latest reopening 12 clk_fab edges after the resets ended (limit 17)
    every mutant proof failed its bad input as it should
      skew     0.382 ns, limit 0.600 ns
      skew     0.146 ns, limit 0.600 ns
    floorplan: die 3160.32 x 790.02 um, 4.0003:1
    floorplan check passed
    scan listing: 8125 scan flops on 8 chains in build/handoff/revelstoke_each_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models

``make equivalence-routed`` proved the routed netlist of
the ECO equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0 (exit code 0; the log line is in ``tools/README.rst``). ``make ir-feed`` on the release 1.1 layout gives VDD drops of 0.083%
with every pin fed, 0.236% with the pins fed at both ends and 0.724% fed at
the west end alone (release 1.0: 0.083%, 0.236% and 0.723%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, slow corner
     - +0.908 ns
     - +0.813 ns
   * - hold, fast corner, func / shift
     - +0.081 / +0.081 ns
     - +0.080 / +0.080 ns
   * - ``clk_core`` skew, slow / fast
     - 0.383 / 0.146 ns
     - 0.382 / 0.146 ns
   * - worst data transition
     - 0.852 ns
     - 0.852 ns
   * - static IR drop, every pin fed
     - 0.066%
     - 0.066%
   * - power on the workload
     - 18.25 mW
     - 18.27 mW
   * - utilization
     - 55.0%
     - 55.2%
   * - logic cells, flops
     - 30,295, 8,094
     - 30,416, 8,125
   * - bench runs, all bit-exact
     - 9
     - 10
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The ``frozen`` check against the release 1.0 layout: 0 cells moved, 225
added, 81 removed (all listed under ``[frozen] except``), 0 resized, 662 nets
routed again.

The hand-off views are listed with their sizes and checksums in
``runs/handoff_manifest.rst``, written from this run's ``build/handoff`` by
``scripts/handoff_manifest.py``, which compares each with release 1.0's
manifest. The LEF, the pin order and the supply pins are identical to
release 1.0's. The GDS, netlist, SPEF, timing models, constraints, clock
insertion and scan listing changed; ``doc/integration.rst`` says what the
chip must update.

Also run on this layout
-----------------------

The same three runs on ``4698319``, the commit before the ECO stages and
the transition ECO were made to share their placement and rerouting procs,
also passed: ``make signoff`` in 22 min 18 s, ``--release`` in 13 min 5 s
and CI in 7 min 55 s. That change leaves the ECO's patch and final DEF
byte-identical, and on the GDS of ``4698319``:

* the stricter antenna deck (the kit's antenna deck in which a diode
  reached only through upper metal no longer counts, run from a temporary
  copy) found no marker in 11 min 48 s;
* the kit's extra DRC rules, through a copy of the configuration with
  ``extra_rules = true`` and ``--only drc``, found nothing in 40 minutes::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 2411 s

Not run
-------

The density rules were not run, because the block carries no metal fill.
