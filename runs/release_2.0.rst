Release 2.0
===========

Release 2.0 is commit ``f9fb761``. It adds clock enables where no register
changes, a clock tree of small buffers and spare cells, on a new layout with
the outline, pins, pin order and supply pins of release 1.2
(``runs/power_recovery.rst``). The commit was cloned into a new folder with
an empty ``build`` folder, and built and judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - synthesis, layout and GDS from the commit's own files, ``SIGNOFF
       PASS`` with 30 checks passed (record included; frozen, rebuilt, levels
       and faults not applicable), every own check passed, every hand-off
       view written and read back
     - 22 min 57 s
   * - ``signoff run signoff/revelstoke_each.toml --release``
     - ``SIGNOFF PASS``, 30 checks passed, lock and record included
     - 11 min 24 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, ``PATH`` alone
     - ``make test`` passed
     - 8 min 9 s

The three ran side by side on the same machine, so their times are longer
than alone. ``tb/pending`` was the only list of open items and was empty,
and no ``signoff/pending`` exists.

Own checks
----------

These lines are from the log of ``make signoff``. Each check was also seen
to fail on its bad input in the same run.

::

    SIGNOFF PASS revelstoke_each: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output
    reset check passed: 739 samples after release (fab_first), no unknown control output
    chip time check passed: 8880 instants, 3 reports
    clipped count check passed
    discard count check passed
    373 packets cut by a fabric reset, latest reopening 12 clk_fab edges after the resets ended (limit 17)
    every mutant proof failed its bad input as it should
      skew     0.451 ns, limit 0.600 ns
      skew     0.215 ns, limit 0.600 ns
    floorplan: die 3160.32 x 790.02 um, 4.0003:1
    floorplan check passed
    scan listing: 8171 scan flops on 8 chains in build/handoff/revelstoke_each_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models

``make equivalence-routed`` proved the routed netlist equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0 (exit code 0; the log line is in ``tools/README.rst``),
spare cells included. ``make check-mutants`` ran 26 proofs, all of which
passed. ``make ir-feed`` gives VDD drops of 0.070% with every pin fed,
0.203% with the pins fed at both ends and 0.586% fed at the west end alone
(release 1.2: 0.083%, 0.236% and 0.724%).

Hand-off views
--------------

``runs/handoff_manifest.rst`` gives the size and checksum of every view
written by this run and compares each with release 1.2's. The pin order and
the supply pins are identical. The LEF's outline, site, pins with their
shapes, layers and order, and its obstructions are identical to release
1.2's, and the antenna figures of its pins differ (1,011 of 1,065 lines),
because they follow the new wiring behind each pin. The other views change
with the new layout (``doc/integration.rst``). The synthesized netlist and
the routed DEF of this run are byte-identical to those of the layout run
recorded in ``runs/power_recovery.rst``. Of the views, only the GDS's
checksum differs from that run's, since the GDS holds the time at which it
was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power on the workload
     - 18.27 mW
     - 15.09 mW
   * - setup, slow corner
     - +0.813 ns
     - +1.010 ns
   * - hold, fast corner, func / shift
     - +0.080 / +0.080 ns
     - +0.081 / +0.081 ns
   * - ``clk_core`` skew, slow / fast
     - 0.382 / 0.146 ns
     - 0.451 / 0.215 ns
   * - mean insertion delay ``clk_core``, slow / typ / fast
     - 1.814 / 1.142 / 0.759 ns
     - 1.803 / 1.118 / 0.726 ns
   * - mean insertion delay ``clk_fab``, slow / typ / fast
     - 1.917 / 1.196 / 0.796 ns
     - 1.936 / 1.201 / 0.800 ns
   * - static IR drop, every pin fed
     - 0.066%
     - 0.072%
   * - utilization
     - 55.2%
     - 55.2%
   * - logic cells, flops
     - 30,416, 8,125
     - 30,326, 8,127 and 44 spare flops
   * - bench runs, all bit-exact on the RTL and both netlists
     - 10
     - 10
   * - coverage, lines / branches
     - 100% / 599 of 600
     - 100% of 1,541 / 599 of 600
   * - mutants, default draw, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - proofs of ``make check-mutants``
     - 23
     - 26

Extra rules
-----------

On the GDS of the release layout, run apart from ``make signoff``:

* the stricter antenna deck (the kit's antenna deck in which a diode
  reached only through upper metal no longer counts, run from a temporary
  copy) found no marker in 11 min 36 s;
* the kit's extra DRC rules, through a copy of the configuration with
  ``extra_rules = true`` and ``--only drc``, found nothing in 86 minutes,
  beside the release runs::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 5141 s

Not run
-------

* The density rules, because the block carries no metal fill.
