Symmetric soft-symbol range
===========================

Release 2.1 adds configuration address 3 bit 8, which selects the soft-symbol
range -127 to 127 in place of -128 to 127 (interface specification,
specification, Soft-symbol range). These runs judged the function on the RTL
of ``ed7578d``, which carries the change, with the model, cases and own
checks below, at 18 lanes. No layout was built.

Model
-----

The model keeps the bit in its configuration, where the packet rule of the
other fields already holds: a packet's words are applied when its last word
is taken, a packet cut by a header or lost to a flush applies nothing, a word
of an unknown address leaves the others applied, and a core reset restores
every default. The finger engine now computes the scaled values z of a frame
when it takes the attempt, and saturates each symbol by the range in force as
the symbol enters the output queue. The model times the engine only in chips,
so it keeps for every symbol of -128 or below the time at which it was due and
the time at which it entered, and fails where a change of range lies within
40 chips (``GUARD``) of either, as it does for a status request beside a
saturated symbol. A frame cut by a core reset keeps its due symbols open up to
the reset, where before they stayed open to the end of the run. The ten
locked cases were written again unchanged.

``make model-test`` passes 34 tests, against 29 before. The new tests check
the register field, the two ranges at -129, -128, -127, 127 and 128, the packet
rule (the bit in a first word of two, a packet cut by a header and by a
fabric reset, a word of an unknown address beside it, a core reset), the range
of each symbol across a change inside a frame with the status counts, the
margin rule, and a core reset with the bit set. Each failed on a copy of the
model with one fault:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Tests that failed
   * - bit 8 of address 3 ignored
     - ``test_config_register``, ``test_range_with_its_packet`` and the three
       frame tests
   * - lowest symbol -128 in both ranges
     - ``test_symmetric_range`` and the three frame tests
   * - each configuration word applied as it is taken
     - ``test_range_with_its_packet``, ``test_range_of_each_symbol``
   * - the bit kept through a core reset
     - ``test_range_with_its_packet``, ``test_range_after_core_reset``
   * - the range latched with the attempt
     - ``test_range_of_each_symbol``, ``test_range_change_near_other_symbols``
   * - no margin check on a change of range
     - ``test_range_of_each_symbol``
   * - a frame cut by a core reset left open to the end
     - ``test_range_after_core_reset``
   * - a symbol counted as saturated only outside -128 to 127
     - ``test_range_of_each_symbol``

Case
----

The new case ``symmetric`` has four frames, each on one clean path of
amplitude 32 on both antennas, reported at two offsets, with a scale shift of
12 before the core reset and 16 after it. The generator chooses the data and
pilot amplitude of each symbol so that its z is exactly the planned value,
silences the frame's samples and keeps the next attempt's signal away from
them, and checks the values on the final samples:

.. list-table::
   :header-rows: 1

   * - Frame
     - Range
     - What it shows
   * - 0x10, 16 symbols of 8 chips
     - -128 to 127
     - packet 0x11 carries the bit in the first of two words, which arrives
       before the frame, and its last word after the frame
   * - 0x16, 16 symbols
     - -127 to 127
     - packet 0x13, which would clear the bit, is cut by a status header
       (error code 2), and packet 0x15 of address 0 follows; status 0x17
       within the frame counts -128 as saturated
   * - 0x19, 32 symbols
     - -128 to 127, then -127 to 127
     - packet 0x18 clears the bit beside a word of address 5 (error code 3)
       and lengthens the data. Packet 0x1A, which would set it, is cut by a
       fabric reset, and packet 0x1B of address 0 follows. Packet 0x1C sets
       the bit between symbols 1 and 14, status 0x1D follows within the
       frame, and a core reset cuts the frame after symbol 28.
   * - 0x1F, 5 symbols of 32 chips
     - -128 to 127
     - after the core reset, with no write to address 3

Every range holds symbols of exactly -128, -127 and 127, and of less than
-128 and more than 127. The packets after each cut packet write another
address, so a working copy not loaded from the settings register at the
packet's header would carry the cut bit into the settings. Each change of
range and each status request lies within ten symbols that leave it alone,
and the model's margins are 40 chips or more in the nominal timing and hold
in every timing variant. The generator reports::

    symmetric: detect 4, error 2, status 4; 69 symbols in 4 frames
    5827 sample instants at 18 lanes

The status reports count 4, 3, 7 and 2 saturated symbols. ``make cases``
reproduced the ten locked folders (``git diff --stat tests/cases`` empty).

What failed first
~~~~~~~~~~~~~~~~~

The first version asked for a status report inside packet 0x11, whose header
cut the packet, so the bit was never set. The request was taken out, and the
generator now notes that no header may come between the words of that packet.
Attempt 0x16 was first accepted two chips after status 0x14, whose busy bits
then had no sure value; it now follows 50 chips later. The path offsets first
ranged up to 500 half-chips, so the next attempt's signal reached the last
chips of a silenced frame and moved its values off their plan; they now lie
below 40 half-chips. The scaled value moved in steps of 2 with the data
amplitude, because both reported offsets read the same samples, so values
such as 127 and -129 could not be reached. Each symbol now also tries pilot
amplitudes within 2% of 1.0, which moves the steps.

On the RTL
~~~~~~~~~~

The run passed in the simulator (``+test=symmetric``)::

    10 reports and 66 symbols matched, 4 detections, 0 reports cut by a reset
    16 saturated symbols counted in status reports
    FIGURE cycles 279688
    BENCH PASS

Copies of the RTL with one fault each, outside the repository, failed it:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - First failure
   * - ``lowest`` -128 in both ranges
     - ``symbol 16 is 80 first 1 header 1 last 0, expected frame 1 81 ...``
   * - bit 8 not loaded into the working copy (or bit 9 loaded)
     - the same
   * - the combiner's bit taken from the working copy
     - ``symbol 0 is 81 first 1 header 1 last 0, expected frame 0 80 ...``
   * - the working copy not loaded from the settings register at a header
     - ``symbol 16 is 80 ...``, the bit of cut packet 0x13 carried over
   * - the bit kept through a core reset
     - ``symbol 61 is 81 first 1 header 1 last 0``, the first symbol after
       the reset
   * - the saturation flag at -128 in both ranges
     - ``status report tag 17 counts 2 saturated symbols, expected 3``
   * - the symbol 0x80 at -127 to 127, or ``lowest`` -126
     - ``symbol 16 is 80 ...``, ``symbol 16 is 82 ...``
   * - the bit latched when the engine takes an attempt
     - ``symbol 46 is 80 first 0 header 0 last 0, expected frame 2 81 ...``,
       symbol 14 of 0x19 after the change

Results
-------

``signoff run signoff/revelstoke_each.toml --only
lock,design,bench,coverage,mutants --out build/signoff/fn -j 4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.1 RTL
   * - bench
     - 10 of 10 runs pass
     - 11 of 11 runs pass
   * - lines
     - 100% of 1,541
     - 100% of 1,543
   * - branches
     - 599 of 600
     - 601 of 602, the same ``else`` at ``each_finger.sv:267`` uncovered
   * - mutants, default draw
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20 (``runs/mutants.rst``)
   * - bench simulator time (``rtl_simulation_s``)
     - 22.9 s
     - 23.2, 24.1 and 25.8 s, ``symmetric`` 3.0 to 3.4 s

The bench times come from three runs of ``signoff run ... --only
lock,design,bench -j 1`` (``build/signoff/bench1`` to ``bench3``) on a
machine shared with other jobs. The four mutant runs gave 23.1 to 26.1 s.

The own checks passed, each after its bad inputs had failed: ``make
check-reset`` (the RTL and the synthesized netlist of this RTL, 8,129 flops),
``check-chip-time``, ``check-clip-count``, ``check-discard-count``,
``check-link`` and ``check-mutants``. Only the mutant proofs needed a change:
``cmd_view`` declares the command unit's new output, and the finger proofs
take the range as a free input. ``check-mutants`` runs 28 proofs with the new
``forward_count`` (``runs/mutants.rst``), and its watch passed all eleven
runs. The draws with ``--seed 2``, ``3`` and ``4`` are in
``runs/mutant_draws.rst``.

Not run
-------

* Gate-level simulation, equivalence and the layout were not part of these
  runs. They ran on the ECO layout: the sign-off's ``gatesim`` passed 22 of
  22 runs (the eleven on both netlists, from every start state), and
  ``equiv``, ``rtl`` and ``make equivalence-routed`` passed
  (``runs/eco_symmetric_range.rst``).
* No mutant of the four draws lies in the new logic, so the draws say
  nothing of it. The copies above stand in for them.
* The cycle from which a write applies (interface specification, Where
  requests meet) is read from the RTL. No run puts a symbol at -128 or below
  within a few cycles of a write, because the model places a write only to
  within 40 chips.
