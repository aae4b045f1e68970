Release 3.1
===========

Release 3.1 is commit ``b32bf78``. It signs the compact derivative off at a
second grade, ``revelstoke_each_compact_x100`` at 122.88 MHz (8.138 ns, 100
core cycles a chip), on release 3.0's layout, beside
``revelstoke_each_compact`` at 117.96 MHz. Both grades read one synthesized
netlist, one routed DEF and one GDS. Release 2.1 stays the hand-off of the
current ASIC.

Release 3.0's layout serves both grades. On it the faster grade's power check
gave 15.409 mW on ``workload_x100`` (``runs/power_grades.rst``), within the
15.5 mW goal, with a setup slack of +0.805 ns at 8.138 ns, so no new layout
was made and none was screened or routed. Both grades' rows of
``runs/signoff.csv`` were recorded with ``--record`` on that layout at
``cbecb7b`` (``SIGNOFF PASS``, 29 checks each). The release commit was then
cloned into a new folder beside the locked limits, with an empty ``build``
folder, and built and judged there:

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
     - 55 min 41 s
   * - ``make signoff-compact``
     - synthesis and the derivative's layout flow to routing and GDS, then
       for each grade ``SIGNOFF PASS`` with 30 checks passed (lock and
       record included; frozen, rebuilt, levels and faults not applicable),
       every own check passed, every hand-off view written and read back
     - 76 min 37 s
   * - ``signoff run signoff/revelstoke_each.toml --release --out
       build/release21``
     - ``SIGNOFF PASS``, 31 checks passed (``[frozen]``, lock and record
       included), release mode
     - 30 min 57 s
   * - ``signoff run signoff/revelstoke_each_compact.toml --release --out
       build/release31c``
     - ``SIGNOFF PASS``, 30 checks passed (lock, goals and record
       included), release mode
     - 25 min 29 s
   * - ``signoff run signoff/revelstoke_each_compact_x100.toml --release
       --out build/release31x``
     - ``SIGNOFF PASS``, 30 checks passed (lock, goals and record
       included), release mode
     - 22 min 38 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, the system's
       ``PATH``
     - ``make test`` passed: 34 model tests, the cases written again (12
       equal, the changed case failing), ``design_x100.json`` as written (the
       bad copy failing); lock, design, bench, coverage and mutants of
       release 2.1 and lock, design and bench of the faster grade; then for
       each layout placement, the floorplan check and its bad case, the
       synthesized and placed netlists proved equal to the RTL, and the
       early check, which the faster grade also passed on the derivative's
       placement
     - 20 min 58 s

The two ``make`` runs went side by side on 15 cores, each router pinned to
four of them, and the release runs and CI after them, side by side. A first
clean build of ``a8cedef`` had stopped after both grades' sign-off runs had
passed, because the faster grade's skew check read its constraints before
any target had written them. ``b32bf78`` makes the check depend on them, and
the build above started again from an empty folder.

Release 2.1 unchanged
---------------------

In this build release 2.1's files came out as those of its recorded run:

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
release 2.1's manifest, the nine constraint files among them. The GDS, whose
bytes hold the dates of its library and cells, was compared layer by layer
with the GDS of a clean build of ``351ed1c``: 0 of 37 layers changed.

The period of the functional constraints now comes from
``constraints/period.sdc``, read ahead of ``constraints/func.sdc``. The two
files joined give the same synthesis, and the hand-off writer sources the
period file ahead of ``func.sdc`` and carries only the latter, so release
2.1's and release 3.0's hand-off constraints are byte for byte as before.
The check that ``eco/symmetric_range.patch`` turns release 2.0's sources into
release 2.1's compares the RTL and bench with this checkout and the model,
cases and ``design.json`` with ``351ed1c``, because the faster grade extends
them. The bad patch still fails it.

The derivative in the clean build
---------------------------------

The derivative's synthesized netlist is release 2.1's (the same SHA-256 as
above) and its ``final.def`` is byte for byte release 3.0's, SHA-256
``32eb7ad38d6ef2ab197e09a3afa674eb8768526f9734951674a6295131a720dc``.
Against release 3.0's manifest (``runs/handoff_manifest_3.0.rst``), 18 of its
19 views are identical by SHA-256: the LEF, pin order, supply pins, scan
listing, netlist, SPEF, clock insertion and the 117.96 MHz grade's
constraints and timing models. The GDS differs in its dates only: against
the GDS of release 3.0's clean build, 0 of 37 layers changed. The faster
grade's nine files in ``x100/`` have the checksums of
``runs/handoff_manifest_3.1.rst``.

The sign-off figures of this build equal the recorded ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - 117.96 MHz
     - 122.88 MHz
   * - setup, slow corner
     - +1.144 ns at 8.477 ns
     - +0.805 ns at 8.138 ns
   * - hold, fast corner, both modes
     - +0.086 ns
     - +0.086 ns
   * - power on the grade's workload, typical corner
     - 15.260 mW
     - 15.409 mW
   * - static IR drop, sign-off
     - 0.058%
     - 0.059%
   * - window
     - 14,924 cycles (1.025)
     - 14,924 cycles (1.025)
   * - mutants, default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.83%
     - 100%, 100%
   * - worst clock transition
     - 131 ps
     - 131 ps

Own checks
----------

These lines are from the log of ``make signoff-compact``. Each check was
also seen to fail on its bad input in the same run, and ``make equivalence-routed``
proved the routed netlist equal to the RTL at each grade (exit code 0).

The 117.96 MHz grade::

    SIGNOFF PASS revelstoke_each_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output, core period 8.477 ns
    reset check passed: 739 samples after release (fab_first), no unknown control output, core period 8.477 ns
    chip time check passed: 8880 instants, 3 reports, core period 8.477 ns
    link flush check passed, core period 8.477 ns
      skew     0.524 ns, limit 0.600 ns
      skew     0.219 ns, limit 0.600 ns
    floorplan check passed
    scan listing: 8176 scan flops on 8 chains in build/compact/handoff/revelstoke_each_compact_scan.txt
    hand-off readback: 141 rows agree with the block's constraints and the models
    ends    VDD       24     2.299   0.1916  ...
    ends    VSS       26     2.239   0.1866  ...

The 122.88 MHz grade::

    SIGNOFF PASS revelstoke_each_compact_x100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 724 samples after release (core_first), no unknown control output, core period 8.138 ns
    reset check passed: 724 samples after release (fab_first), no unknown control output, core period 8.138 ns
    chip time check passed: 8864 instants, 3 reports, core period 8.138 ns
    link flush check passed, core period 8.138 ns
      skew     0.524 ns, limit 0.600 ns
      skew     0.219 ns, limit 0.600 ns
    floorplan check passed
    hand-off readback: 141 rows agree with the block's constraints and the models
    ends    VDD       24     2.321   0.1934  ...
    ends    VSS       26     2.276   0.1897  ...

Release 2.1's ``make signoff`` ran every own check at 8.477 ns (scan shift,
equivalence of the routed netlist, reset, chip time, clipped count, discard
count, link, the mutant proofs and watch, skew, the final floorplan, the
readback with 141 rows and ``ir-feed`` with 0.2027% on VDD), each with its
bad case. The own checks' testbenches now run their core clock at exactly
8.477 ns, where they ran at 8.478 ns before, so their counts moved slightly
(the link check's traffic among them).

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - 117.96 MHz (``revelstoke_each_compact``)
     - 122.88 MHz (``revelstoke_each_compact_x100``)
   * - sign-off
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks
   * - setup, slow corner, 5% OCV, 0.25 ns uncertainty
     - +1.144 ns at 8.477 ns
     - +0.805 ns at 8.138 ns
   * - hold, fast corner, both modes
     - +0.086 ns
     - +0.086 ns
   * - power on the grade's workload, typical corner (15.5 mW)
     - 15.260 mW
     - 15.409 mW, by unit and kind beside release 3.0's in
       ``runs/power_grades.rst``
   * - throughput
     - 14,924 of 24,576 cycles, 1.025
     - 14,924 of 25,600 cycles, 1.025
   * - function
     - 11 runs bit-exact, 22 gate-level runs; routed netlist equivalent
     - 12 runs bit-exact with ``workload_x100``, 24 gate-level runs at
       8.138 ns; routed netlist equivalent
   * - die, pins
     - release 3.0's; LEF, pin order and supply pins identical
     - one layout
   * - skew, insertion delay
     - 0.524 ns; release 3.0's insertion delays (the same
       ``clock_insertion.rst``)
     - one layout
   * - transitions
     - no net over (electrical check); worst clock pin 131 ps
     - the same
   * - static IR drop, sign-off and ends-fed
     - 0.058%, 0.192%
     - 0.059%, 0.193%
   * - scan
     - eight chains of 1,022, 47 spare flops; shift simulation passes
     - one layout
   * - DRC, LVS, antenna, routing
     - 0, clean, 0, 0
     - one layout
   * - cells
     - 30,315 logic cells of 62,000
     - the same

The stricter antenna deck and the kit's extra DRC rules were not run again:
the GDS is layer by layer release 3.0's, on which both found nothing
(``runs/release_3.0.rst``).

Bench time
----------

The bench's runs must stay within 40 s for each grade. Measured as before,
with ``signoff run ... --only lock,design,bench -j 1`` on the otherwise idle
machine of this build (``build/signoff/bench*``), one run after another, the
simulator time (``rtl_simulation_s``) was:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Simulator time
   * - ``revelstoke_each`` (release 2.1, unchanged bench and RTL)
     - 11
     - 39.7 s
   * - ``revelstoke_each_compact``
     - 11
     - 39.6, 34.2 and 34.9 s
   * - ``revelstoke_each_compact_x100``
     - 12
     - 42.2, 36.8, 38.8 and 40.6 s

Two of the faster grade's four measurements are over 40 s on this machine.
Release 2.1's eleven runs, whose bench, cases and RTL are unchanged,
measured 23.2 to 25.8 s the same way at release 2.1
(``runs/symmetric_range_function.rst``) and 39.7 s here, so this machine
runs the bench about 1.6 times slower than that one and varies by about 15%
from run to run. The faster grade adds ``workload_x100`` (about 2.5 s) and
runs every case 4% more cycles for the same air time, about 10% in all over
the 117.96 MHz grade. The bench, the cases and the RTL are held fixed, so the
miss stays listed. The sign-off's bench check passes and notes the time,
which it measures side by side at 42 to 47 s.

Not run
-------

* The density rules (no fill).
* No scan patterns were generated. The shift simulation passed on the routed
  netlist at each grade.
* No new layout, so no attempt at the clock tree stage was screened.
