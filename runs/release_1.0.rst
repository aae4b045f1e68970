Release 1.0
===========

Release 1.0 is commit ``10d6c96``. It was cloned into a new folder whose
``build`` pointed to an empty folder, and built and judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - ``SIGNOFF PASS``, 30 checks passed (frozen, rebuilt, levels and faults
       not applicable), every own check passed, every hand-off view written
     - 19 min 13 s
   * - ``signoff run signoff/revelstoke_each.toml --release``
     - ``SIGNOFF PASS``, 30 checks passed, lock and record included
     - 11 min 41 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty
     - ``make test`` passed
     - 7 min 38 s

The machine carried a load of about 20 during these runs, and CI ran beside
the sign-off. That CI run kept ``PATH`` and ``PDK_ROOT`` from the machine's
environment. Run again after the release with ``PATH`` alone, ``make test``
stopped twice where a script read the kit's location from the environment
(the equivalence script, then the placed netlist's writer). The Makefile now
exports ``PDK_ROOT`` with the kit's default location (``480af39``), and
``.ci/run`` with ``PATH`` alone and an empty ``HOME`` then passed in
5 min 54 s. The release's layout and views do not depend on that change.

Own checks
----------

These lines are from the log of ``make signoff``. Each check was also seen
to fail on its bad input in the same run.

::

    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output
    reset check passed: 739 samples after release (fab_first), no unknown control output
    chip time check passed: 8880 instants, 3 reports
    695 fabric and 408 core resets, 16464 packets, 4476 attempts pushed, 6256 configurations committed
    373 packets cut by a fabric reset, latest reopening 12 clk_fab edges after the resets ended (limit 17)
    every mutant proof failed its bad input as it should
      skew     0.383 ns, limit 0.600 ns
      skew     0.146 ns, limit 0.600 ns
    floorplan: die 3160.32 x 790.02 um, 4.0003:1
    floorplan check passed
    scan listing: 8094 scan flops on 8 chains in build/handoff/revelstoke_each_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models

The reset check ran on the RTL and on the synthesized netlist, and the six
mutant proofs passed after their bad inputs had failed.

Figures
-------

Every sign-off figure of this run equals that of ``make signoff`` on
``f0b5daf``, which the README's target table gives, except the bench's
processor time (18.0 s against 18.2 s). The routed DEF, the hand-off
constraints, the insertion delays, the scan listing, the supply pins and the
floorplan picture are identical to those of the earlier build. The GDS
differs only in its time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup, slow corner
     - +0.908 ns
   * - hold, fast corner, func / shift
     - +0.081 / +0.081 ns
   * - ``clk_core`` skew, slow / fast
     - 0.383 / 0.146 ns
   * - worst data transition
     - 0.852 ns (limit 1.0 ns)
   * - static IR drop, sign-off / pins fed at their ends
     - 0.066% / 0.38%
   * - power on the workload
     - 18.25 mW
   * - die
     - 3,160.32 x 790.02 um, 2,496,716 um2
   * - cells
     - 30,295 logic cells, 8,094 flops, 55.0% utilization
   * - coverage, lines / branches
     - 100% / 99.8%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
   * - bench processor time, nine runs
     - 18.0 s

The hand-off views are listed with their sizes and checksums in
``runs/handoff_manifest_1.0.rst``, written from this run's ``build/handoff`` by
``scripts/handoff_manifest.py``.

Also run on this layout
-----------------------

The stricter antenna deck (the kit's antenna deck in which a diode reached
only through upper metal no longer counts, run from a temporary copy) found
no marker in 12 minutes on the GDS of the same layout. The kit's extra DRC
rules ran once on that GDS through a copy of the configuration with
``extra_rules = true`` and ``--only drc``, and found nothing, in 41 minutes::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 2443 s

Not run
-------

The density rules were not run, because the block carries no metal fill.
The release bars themselves leave out the kit's extra DRC rules at this
size, which is why they were run separately.
