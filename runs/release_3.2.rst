Release 3.2
===========

Release 3.2 is commit ``fccf504``. It changes the hand-off views of release
2.1's block and of both grades of the compact derivative, and nothing that
the sign-off judges: the RTL, bench, cases, constraints, layouts, netlists,
DEF, GDS and SPEF are release 3.1's. ``runs/handoff_models.rst`` describes the
views and the checks on them.

The release commit was cloned into a new folder beside the locked limits,
with an empty ``build`` folder, and built and judged there:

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
       passed with its bad case, the hand-off views written, read back and
       compared pin by pin, the supply openings checked, ``ir-feed`` and the
       test top run
     - 59 min 54 s
   * - ``make signoff-compact``
     - synthesis and the derivative's layout flow to routing and GDS, then
       for each grade ``SIGNOFF PASS`` with 30 checks passed (lock and
       record included; frozen, rebuilt, levels and faults not applicable)
       and every own check, the hand-off checks and the test top as above
     - 87 min 28 s
   * - ``signoff run signoff/revelstoke_each.toml --release --out
       build/release21``
     - ``SIGNOFF PASS``, 31 checks passed (``[frozen]``, lock and record
       included), release mode
     - 25 min 8 s
   * - ``signoff run signoff/revelstoke_each_compact.toml --release --out
       build/release32c``
     - ``SIGNOFF PASS``, 30 checks passed (lock, goals and record
       included), release mode
     - 29 min 36 s
   * - ``signoff run signoff/revelstoke_each_compact_x100.toml --release
       --out build/release32x``
     - ``SIGNOFF PASS``, 30 checks passed (lock, goals and record
       included), release mode
     - 29 min 16 s
   * - ``.ci/run`` in a second clean clone, ``HOME`` empty, the system's
       ``PATH``
     - ``make test`` passed: the model tests, the cases written again, the
       grade's design description, lock (not applicable there), design,
       bench, coverage and mutants of release 2.1 and lock, design and bench
       of the faster grade, then for each layout placement, the floorplan
       check and its bad case, equivalence of the synthesized and placed
       netlists and the early check, which the faster grade also passed
     - 16 min 41 s

The two ``make`` runs went side by side, each router pinned to four cores,
CI beside them once both had reached their sign-off runs, and the release
runs after them.

What did not change
-------------------

Release 2.1's synthesized netlist and ECO ``final.def`` came out byte for
byte those of its recorded run (SHA-256 ``4b5189bb...`` and
``0f978f21...``), and the derivative's ``final.def`` is release 3.0's
(``32eb7ad3...``). ``make handoff-manifest`` and
``make handoff-manifest-compact`` on this build wrote
``runs/handoff_manifest_3.2.rst`` and ``runs/handoff_manifest_compact_3.2.rst``
against the manifests of release 2.1 (``runs/handoff_manifest_2.1.rst``)
and release 3.1 (``runs/handoff_manifest_3.1.rst``), which release 3.1's
block shares with release 2.1. Each changed or new file is named there with
its reason.

.. list-table::
   :header-rows: 1

   * - Views
     - Release 2.1's block
     - Derivative, both grades
   * - netlist, SPEF, pin order, supply pins, scan listing, clock insertion
     - identical
     - identical
   * - GDS
     - bytes changed by its dates; against release 3.1's clean build 0 of
       37 layers changed
     - the same
   * - LEF
     - changed: the supply openings on TopMetal2, nothing else (the check
       compares it with the abstract outside TopMetal2's obstruction)
     - the same
   * - functional models
     - changed: the sign-off's library revision, no arc on the bounded pins
     - the same, for each grade
   * - functional and shift constraints
     - changed: insertion means by at most 1 ps on the sign-off's revision
     - the same, for each grade
   * - test-mode models and constraints, bounds and their script
     - new
     - new, for each grade

The sign-off's own figures equal those of release 3.1, because none of its
inputs changed. Every hand-off check of this build gave the rows of the
working build at ``2a00d9b`` byte for byte (``pins.tsv`` of each hand-off
and the test top's comparisons), so ``runs/handoff_models.rst`` holds for
the release.

Own checks
----------

From the log of ``make signoff-compact``, the 117.96 MHz grade (the faster
grade gave the same hand-off lines, with its own bound slacks, and the
checks at 8.138 ns)::

    SIGNOFF PASS revelstoke_each_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan shift passed on all 8 chains
    reset check passed: 739 samples after release (core_first), no unknown control output, core period 8.477 ns
    chip time check passed: 8880 instants, 3 reports, core period 8.477 ns
    link flush check passed, core period 8.477 ns
      skew     0.524 ns, limit 0.600 ns
    floorplan check passed
    hand-off readback: 144 rows agree with the block's constraints
    handoff pins: 36 bounded, 3144 ok, 36 untimed rows, worst optimism +7.9 ps, worst pessimism -75.1 ps
    handoff bounds: 18 bounded pin rows equal the netlist session's
    PASS supply strips: 25 pin shapes and 50 strips open with 2.00 um (TM2.b) beside them in build/compact/handoff/revelstoke_each_compact.lef and clear in build/compact/handoff/revelstoke_each_compact.gds
    ends    VDD       24     2.299   0.1916  ...
    test top timing: 54 bounded, 4423 ok, 5 pessimistic, 54 untimed rows, worst optimism +17.1 ps, worst pessimism -115.9 ps

Release 2.1's ``make signoff`` ran every own check at 8.477 ns as before
(scan shift, equivalence of the routed netlist, reset, chip time, clipped
count, discard count, link, the mutant proofs and watch, skew 0.451 ns, the
final floorplan), and the hand-off checks::

    hand-off readback: 144 rows agree with the block's constraints
    handoff pins: 36 bounded, 3144 ok, 36 untimed rows, worst optimism +7.3 ps, worst pessimism -75.1 ps
    PASS supply strips: 28 pin shapes and 56 strips open with 2.00 um (TM2.b) beside them in build/handoff/revelstoke_each.lef and clear in build/handoff/revelstoke_each.gds
    ends    VDD       28     2.432   0.2027  ...
    test top timing: 54 bounded, 4425 ok, 3 pessimistic, 54 untimed rows, worst optimism +16.4 ps, worst pessimism -103.8 ps

Each hand-off check was seen to fail on its bad input in the same runs:
the readback on a lengthened sample budget, the pin comparison on release
3.1's models and on a shortened arc, the strip check on a foreign square,
the library revision table on a changed figure and a cut result, the
manifest on a missing reason, and the test top's layout and timing checks
on their seven bad inputs.

``make library-revision`` (``-compact``, ``-x100``) on this build wrote
``runs/library_revision.rst``, ``runs/library_revision_compact.rst`` and
``runs/library_revision_compact_x100.rst``. On the platform's revision they
reproduce the sign-off's figures, and on the kit's no slack is negative.

Not run
-------

* The density rules (no fill), the kit's extra DRC rules and the stricter
  antenna deck: the GDS is layer by layer release 3.1's, on which both found
  nothing.
* The test top's GDS merge, DRC and LVS.
* No scan patterns were generated.
* The bench time was not measured again; bench, cases and RTL are release
  3.1's.
