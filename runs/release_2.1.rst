Release 2.1
===========

Release 2.1 is commit ``351ed1c``. It adds the soft-symbol range bit
(address 3 bit 8) as a metal-only ECO on release 2.0's layout
(``runs/eco_symmetric_range.rst``, ``runs/symmetric_range_function.rst``).
``runs/signoff.csv`` was recorded with ``--record`` on the ECO layout and is
part of the commit. The commit was cloned into a new folder with an empty
``build`` folder, and built and judged there:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - release 2.0 rebuilt from ``f9fb761`` by its own flow, the patch
       check, the synthesis of the new RTL, the ECO's mapping, routing and
       GDS; ``SIGNOFF PASS`` with 30 checks passed (``frozen`` and record
       included; lock, rebuilt, levels and faults not applicable), every own
       check passed, every hand-off view written and read back
     - 27 min 43 s
   * - ``signoff run signoff/revelstoke_each.toml --release``, in a clone
       beside the locked limits, on that build
     - ``SIGNOFF PASS``, 31 checks passed, lock and record included
     - 13 min 24 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, ``PATH`` alone
     - ``make test`` passed (34 model tests, lock not applicable without the
       locked limits beside the clone, design, bench, coverage and mutants
       passed, placement, floorplan check, both equivalence checks, early
       check)
     - 9 min 0 s

``make signoff`` and CI ran side by side with the kit's extra DRC rules and
the stricter antenna deck on the ECO's GDS, so their times are longer than
alone. The rebuilt release 2.0 ``final.def`` was byte for byte release
2.0's, and the synthesized netlist and the ECO's ``final.def`` were byte for
byte those of the run that recorded the figures. The GDS differed from that
run's only in the dates of its library and cells (952 bytes). ``tb/pending``
was the only list of open items and was empty, and no ``signoff/pending``
exists.

Own checks
----------

These lines are from the log of ``make signoff``. Each check was also seen
to fail on its bad input in the same run.

::

    the source check failed the bad patch as it should
    the patch check failed the bad patch as it should
    SIGNOFF PASS revelstoke_each: 30 passed; not applicable: lock, rebuilt, levels, faults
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

``make equivalence-routed`` proved the ECO's netlist equal to the RTL, with ``scan_en`` and ``scan_mode`` held at 0 (exit code 0; the log line is in ``tools/README.rst``),
the two spare flops that became registers included. ``make check-mutants``
ran 28 proofs, all of which passed. ``make ir-feed`` gives 0.203% on VDD fed
at the pins' ends, as release 2.0.

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Release 2.1
   * - ``SIGNOFF PASS`` in both modes with ``[frozen]``
     - (no ``[frozen]``)
     - pass; 0 cells added, removed, moved or resized, 48 nets rerouted
   * - setup, slow corner; hold, fast corner, both modes
     - +1.010 ns; +0.081 ns
     - +1.010 ns; +0.081 ns
   * - skew (``make check-skew``), slow and fast
     - 0.451, 0.215 ns
     - 0.451, 0.215 ns
   * - mean insertion delay, ``clk_core`` and ``clk_fab`` (release 1.2:
       1.814, 1.142, 0.759 ns and 1.917, 1.196, 0.796 ns)
     - 1.803, 1.118, 0.726 ns and 1.936, 1.201, 0.800 ns
     - 1.804, 1.118, 0.726 ns and 1.936, 1.201, 0.800 ns
   * - IR drop, sign-off and ends-fed
     - 0.072%, 0.203%
     - 0.072%, 0.203%
   * - transitions
     - no net over
     - no net over
   * - die area, throughput, cells
     - 2,496,716 um2, 14,924 cycles, 30,326 logic cells
     - the same
   * - power on the workload
     - 15.092 mW
     - 15.092 mW
   * - LEF, pin order, supply pins
     - 
     - identical to release 2.0's
   * - bench, gate level
     - 10 runs, 20 gate-level runs
     - 11 runs, 22 gate-level runs

Flow from the RTL
-----------------

The checkout's own flow runs on the new RTL in CI as on every landing, and
its layout is not the release. In the CI clone, synthesis gave 30,315 logic
cells and 8,129 flops (621,928 um2 of cells; release 2.0's RTL gave 30,326
and 8,127), and the layout reached placement with 8,173 scan flops on the
chains (the 44 spare flops included), 54% utilization, setup +0.870 ns and
hold +0.100 ns by the flow's estimate at placement. The synthesized and
placed netlists were proved equal to the RTL, and the early check passed.

Hand-off
--------

``runs/handoff_manifest_2.1.rst`` (then ``runs/handoff_manifest.rst``) is written from this clone's hand-off views
(``make handoff-manifest`` with release 2.0's LEF). The LEF, pin order,
supply pins, scan listing, ``func_fast.sdc``, ``shift_fast.sdc`` and
``shift_typ.sdc`` are identical to release 2.0's. The GDS differs from
release 2.0's on Metal1 to Metal5 and Via1 to Via4 only, so the chip orders
new masks for those nine layers. The netlist, SPEF and Liberty views, the
other constraints and ``clock_insertion.rst`` changed
(``doc/integration.rst``).

Extra rules
-----------

* The stricter antenna deck found no marker on the ECO's GDS in 14 min 14 s.
* The kit's extra DRC rules, through a copy of the configuration with
  ``extra_rules = true`` and ``--only drc`` on the ECO's GDS, found nothing
  in 45 min 24 s (``PASS drc 3 of 3 items passed``).

Not run
-------

* The density rules (no fill).
* No scan patterns were generated. The shift simulation passed on the ECO
  netlist.
