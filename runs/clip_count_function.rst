Saturated-symbol count
======================

Release 1.1 adds the number of saturated soft symbols to the status report
(w2 [30:16], interface specification). These runs judged the function on the
RTL after ``bf03766`` with that change, at 18 lanes. No layout was built.

Cause and fix
-------------

The bench compares w2 of a status report whole, so the RTL change alone
failed one run of the sign-off bench, where a symbol of 0x53 saturates before
the status request of ``reset_fab``::

    fail run/test=reset_fab: BENCH FAIL report opcode 7 tag 54 word 3 is 00010001, expected 00000001

The model now counts every saturated symbol as it enters the output queue
and clears the count when a status request is taken. Its finger engine is
timed in chips, so it keeps for each saturated symbol the time at which the
symbol was due and the time at which it entered, and fails when a status
request lies within 40 chips (``GUARD``) of either. The generator therefore
places status requests only where the count is settled, as it already did
for the busy bits. The bench now reports a wrong count in its own words.
Of the nine cases, only the status report of ``reset_fab`` changed, from
``00000001`` to ``00010001`` in w2. The others were written again unchanged.

The new case ``clipping`` has two frames. The first saturates 30 of its 32
header symbols of spreading factor 4 and both data symbols of 128. The
second comes on a path reported at two offsets at the top factor, at a level
where its scaled values include 127 and -128, which stay in range, and 128
and -129, which saturate. Six status requests count 0, 30, 1, 1, 3 and 2
symbols: before the first frame, within it twice, between the frames, within
the second and after it.

A simulation of ``clipping`` with a monitor bound into the RTL, outside the
repository, printed the chip time of every saturation flag and status load.
The model's times were 0.5 chip earlier for all 37 flags and all six loads,
which is the step of the stored-chip counter. The nearest status load lay 64
chips from a flag.

Copies of the RTL whose flag compares against 126, 128, -127 or -129 in place
of 127 and -128 each failed the ``clipping`` run, for example with ``BENCH
FAIL status report tag 98 counts 4 saturated symbols, expected 3``. A copy of
the case with the count of tag 95 lowered by one failed with ``BENCH FAIL
status report tag 95 counts 29 saturated symbols, expected 28``.

Saturation at 32,767
--------------------

No bench run holds 32,767 saturated symbols between two status reports, so
the counter's saturation branch is excluded from coverage with a reason in
``signoff/revelstoke_each.toml``. ``make check-clip-count`` checks it instead
(``tools/README.rst``). It also sends status requests one behind the other
during a frame, so that some load in a cycle with a flag. It passed::

    1083 status reports, 128 flags, 9 while the count was full, 22 in a load cycle
    clipped count check passed

Its bad inputs failed as they should: a copy whose count wraps gave
``status report tag 10 counts 8, expected 32767``, and a copy that drops the
flag of the load cycle gave ``status report tag 36 counts 0, expected 1``.

Results
-------

``signoff run signoff/revelstoke_each.toml --only lock,design,bench,coverage,mutants``
with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier record (``2fe7c04``)
     - With the change
   * - bench
     - 9 of 9 runs pass
     - 10 of 10 runs pass
   * - bench processor time, all runs
     - 18.6 to 20.8 s (``runs/bench_time.rst``)
     - 23.1 s (``clipping`` 2.6 s), 27.2 s on a loaded machine
   * - coverage
     - 100% of lines, 595 of 596 branches
     - 100% of lines (1,537), 599 of 600 branches, the same ``else`` in
       ``each_finger.sv`` uncovered
   * - mutants
     - 27 of 30, 18 of 20 (``runs/mutants.rst``)
     - 28 of 30, 18 of 20, survivors 8, 25, 100 and 109

With the RTL change and the old cases the nine runs took 21.9 s. A coverage
run before the exclusion left the counter's saturation ``else`` uncovered
(600 of 602 branches). No mutant of the draw lies in the new flag or
counter. Mutant 10 inverts an index bit of the changed payload line and was
caught by ``reset_fab``. Two further draws for review (``--seed 2`` and
``--seed 3``) had none in the new logic either. They caught 24 and 22 of 30
over all modules, below the bar of 26, and every survivor lies in older
logic, among them lost resets of synchronizer flops and of ``rpt_held`` and
the discard count's saturation constant. They were not followed up here.

Own checks
----------

``make check-reset``, ``check-chip-time`` and ``check-link`` passed, each
after its bad input had failed. ``make model-test`` passed 26 tests.

``make check-mutants`` fails. The ``forward`` and ``gap`` proofs read
``each_finger_combine.sv``, where the new flag register reads ``push`` before
its declaration, and the proof's parser stops::

    each_finger_combine.sv:274:18: error: identifier 'push' used before its declaration

The simulators, synthesis and the sign-off's own reader accept it. With the
register moved below the output queue's declarations in a scratch copy,
``forward`` and ``gap`` passed and their bad twins ended with a
counterexample. The other four proofs and the mutant watch, now over ten
cases, passed on the RTL as it stands.

Not run: gate-level simulation, equivalence and the layout.
