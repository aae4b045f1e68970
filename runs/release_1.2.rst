Release 1.2
===========

Release 1.2 is commit ``280617b``. It changes the testbench, its cases, the
model, the project's own checks and the documents (``runs/mutant_draws.rst``),
and keeps the RTL, the flow and the layout of release 1.1. The commit was
cloned, with its history, into a new folder with an empty ``build`` folder,
and built and judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - release 1.0 rebuilt from ``10d6c96``, the ECO's patch checked against
       release 1.1's sources, the ECO applied, ``SIGNOFF PASS`` with 31 checks passed (``frozen`` included; rebuilt, levels and faults not applicable), every own check
       passed, every hand-off view written
     - 23 min 4 s
   * - ``signoff run signoff/revelstoke_each.toml --release``
     - ``SIGNOFF PASS``, 31 checks passed, lock, frozen and record included
     - 11 min 5 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, ``PATH`` alone
     - ``make test`` passed
     - 6 min 34 s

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
    4 status reports of 20 loaded, 4 flushes that dropped reports, 2 past the end, 2 at the end
    discard count check passed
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
the ECO equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0 (exit code 0; the log line is in ``tools/README.rst``). ``make check-mutants`` ran 23 proofs, all of which passed. ``make
ir-feed`` gives VDD drops of 0.083% with every pin fed, 0.236% with the pins
fed at both ends and 0.724% fed at the west end alone, as for release 1.1.

Hand-off views
--------------

``runs/handoff_manifest.rst`` gives the size and checksum of every view
written by this run and compares each with release 1.1's. Eighteen of the 19
views are identical to release 1.1's: the LEF, netlist, SPEF and timing
models of each corner, the constraints of both modes and three corners, the
clock insertion, the pin order, the supply pins and the scan listing. The GDS
differs only in its date stamps. Compared record by record with release
1.1's GDS, it has the same 5,898,402 records, and only the library's
BGNLIB record and 237 BGNSTR records differ, which hold the time at which the
GDS was written. The chip needs no new view.

Figures
-------

The layout figures are those of release 1.1, which this run reproduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, slow corner
     - +0.813 ns
     - +0.813 ns
   * - hold, fast corner, func / shift
     - +0.080 / +0.080 ns
     - +0.080 / +0.080 ns
   * - ``clk_core`` skew, slow / fast
     - 0.382 / 0.146 ns
     - 0.382 / 0.146 ns
   * - static IR drop, every pin fed
     - 0.066%
     - 0.066%
   * - power on the workload
     - 18.27 mW
     - 18.27 mW
   * - utilization
     - 55.2%
     - 55.2%
   * - logic cells, flops
     - 30,416, 8,125
     - 30,416, 8,125
   * - bench runs, all bit-exact on the RTL and both netlists
     - 10
     - 10
   * - coverage, lines / branches
     - 100% / 599 of 600
     - 100% / 599 of 600
   * - mutants, default draw, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - mutants, ``--seed 2``
     - 24 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
   * - mutants, ``--seed 3``
     - 22 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - mutants, ``--seed 4``
     - not run
     - 26 of 30 / 16 of 20 (24 / 15 at its first run)
   * - proofs of ``make check-mutants``
     - 6
     - 23

The mutant figures of the other draws are from ``runs/mutant_draws.rst``;
the default draw's were also given by this run.

Not run
-------

* The density rules, because the block carries no metal fill.
* The kit's extra DRC rules and the stricter antenna deck were not run again,
  since the layout is release 1.1's (``runs/release_1.1.rst``).
