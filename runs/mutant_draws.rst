Mutant draws 2, 3 and 4
=======================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, and the bench must catch 26 and 14 of them. Its default draw
caught 28 and 18 on release 1.1, but the draws of ``--seed 2`` and ``--seed
3`` caught only 24 and 22 of 30. Release 1.2 answers every survivor of those
two draws with a better test or with a proof that it cannot change an output
with scan mode at 0. It then runs ``--seed 4``, a draw that no test was
written against, records its figure, answers its survivors in the same way
and runs it again. The RTL, the flow and the layout are those of release 1.1,
and no draw, bar or RTL line was changed for a mutant.

Each figure below comes from ``signoff run signoff/revelstoke_each.toml
--only lock,design,bench,mutants --seed N`` with its own ``--out`` under
``build/m16``. The before-runs of the default draw and of draws 2 and 3 were
made on ``4e56df6`` (release 1.1's sources), the before-run of draw 4 on
``de21e82``, once draws 2 and 3 had been answered, and every after-run on
``71f6706``. Proofs are those of
``make check-mutants``, described in ``runs/mutants.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 24 of 30
     - 25 of 30
     - 16 of 20
     - 17 of 20
   * - ``--seed 3``
     - 22 of 30
     - 25 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 4``
     - 24 of 30
     - 26 of 30
     - 15 of 20
     - 16 of 20

Draw 4 now meets both bars. The bar of 26 of 30 is still missed by one
mutant in draws 2 and 3. Every
remaining survivor of those draws but one is proved unable to change an
output with scan mode at 0, so no bench run can catch it. The exception is
the discard count's saturation value, which no bench run of under 40 s can
reach and an own check covers.

Draw 2
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
   * - 5 (all)
     - ``each_cmd_report.sv:236``
     - bit 7 of the saturation value of the discard count inverted
       (0xff7f for 0xffff)
     - survivor. A flush drops at most four reports, so the count needs over
       16,000 fabric resets to saturate. ``make check-discard-count`` moves
       the count to 0xfffd inside the RTL, runs four resets that each drop a
       status report behind a full report FIFO, and fails on an RTL copy with
       this mutant and on one whose count wraps.
   * - 14 (all)
     - ``each_reset_sync.sv:22``
     - the fabric reset's synchronizer taken out in functional mode
     - caught (``reset_fab``). A long fabric reset now ends with a second
       pulse of about 1 ns just before the flush would end, after which the
       link must stay closed for two ``clk_fab`` edges.
   * - 20 (all)
     - ``each_sync_clear.sv:13``
     - the command FIFO's write pointer synchronizer never reset
     - survivor, proof ``link_resets``
   * - 21 (all)
     - ``each_sync.sv:12``
     - first stage of the flush request synchronizer never reset
     - survivor, proof ``link_stage`` (needs the interface's clock ratio)
   * - 27 (all)
     - ``each_lane.sv:94``
     - bit 17 of lane 9's Q sum inverted
     - survivor, proof ``lane_sign``: a pass always adds an even number of
       terms
   * - 28 (all)
     - ``each_search.sv:154``
     - ``state == LOAD`` also matches EXPIRE
     - survivor, proof ``search_load``: the next attempt's LOAD reloads the
       code generator before it is used
   * - 95 (control)
     - ``each_search.sv:299``
     - priming count runs 2, 3, 0 instead of 2, 1, 0
     - survivor, proof ``search_prime``
   * - 100 (control)
     - ``each_search.sv:561``
     - dumps before the first drain after a reset
     - survivor, proof ``search_dump``
   * - 102 (control)
     - ``each_sync.sv:12``
     - the flush request synchronizer's output never reset
     - survivor, proof ``link_resets``
   * - 104 (control)
     - ``each_reset_sync.sv:22``
     - the core reset's synchronizer taken out in functional mode
     - caught (``stalls_even``). Samples are now offered while the core reset
       is in force and at the two ``clk_core`` edges after it, where they
       must be dropped.

Draw 3
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
   * - 1 (all)
     - ``each_cmd_parser.sv:342``
     - bit 4 of the segment count S stuck at 0
     - caught (``clipping``). The case now accepts an attempt with
       S = 17, which a core reset cuts in its fifth segment.
   * - 12 (all)
     - ``each_reset_sync.sv:22``
     - the fabric reset pin never acts in scan mode
     - caught (every run). The bench checks that ``cmd_ready`` and
       ``rpt_valid`` are 0 while both reset pins are low in scan mode.
   * - 16 (all)
     - ``each_sync.sv:12``
     - the request synchronizer's output never reset
     - survivor, proof ``link_resets``
   * - 22 (all)
     - ``each_sram_512x32.sv:14``
     - grid 1's read enable also high on writes
     - survivor, proofs ``grid_energy``, ``grid_peak`` and ``grid_owner``:
       both readers use a grid word two cycles after their own read
   * - 24 (all)
     - ``each_cmd_parser.sv:395``
     - bit 6 of a time load's tag stuck at 1
     - caught (``errors``). The case's last time load now has tag 0x28.
   * - 26 (all)
     - ``each_finger.sv:552``
     - ``state == FORWARD`` also matches CHECK in ``code_step``
     - survivor, proof ``finger_step``: the forward count is 0 from CHECK
       to DRAIN
   * - 29 (all)
     - ``each_search.sv:210``
     - ``counting`` never reset
     - survivor, proof ``search_count``: every segment clears the count
       before it is read
   * - 30 (all)
     - ``each_search.sv:448``
     - the group counter of antenna 0 never reset
     - survivor, proof ``group`` (mutant 31 of the default draw of release
       1.0)
   * - 98 (control)
     - ``each_link.sv:129``
     - ``rpt_held`` never reset
     - survivor, proof ``link_resets``
   * - 107 (control)
     - ``each_link_flush.sv:59``
     - ``!releasing`` stuck at 1 in the start of a flush
     - survivor. ``make check-link`` fails on an RTL copy with it, through
       the RTL's own handshake assertion, which the sign-off reads without.
       A bounded comparison found ``cmd_ready`` differing, but both stay
       within the interface's bounds for closing and reopening the link.

Draw 4
------

Draw 4 was run once on ``de21e82``, after the survivors of draws 2 and 3 and
the two model-only cases had been answered, and caught 24 of 30 and 15 of
20. That is the figure of a draw that no test was written against. Its
survivors were then answered in the same way, and the second run caught 26
of 30 and 16 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
   * - 10 (all)
     - ``each_energy.sv:227``
     - ``write_now`` stuck at 1 in the hold of ``write_pending``
     - survivor, proof ``energy_write`` with a new claim of ``drain``: no two
       dumps come three cycles apart, so a write is never held a second cycle
   * - 13 (all)
     - ``each_clock_gate.sv:8``
     - test enable of a fetch cache clock gate stuck at 0
     - survivor, proof ``gate_test``: it acts only in scan mode
   * - 24 (all)
     - ``each_finger.sv:267``
     - bit 14 inverted in ``forward_left - 1``
     - survivor. Only a header start of 2^14 or more shows it, which needs a
       run of about 16,700 chips (an estimated 14 s more of bench time). Not
       tried.
   * - 25 (all)
     - ``each_search.sv:222``
     - ``read_fired`` left out of the segment count's clock enable, so
       every count is one low
     - caught (``stalls_even``). A new ``pause`` event holds the instants
       back, and attempt 0x21's segment runs inside one, so its count
       (14,896) is compared exactly. Before, the bench held w5 to a range.
   * - 26 (all)
     - ``each_search.sv:563``
     - bit 2 of ``drain_pass + 1`` inverted
     - survivor, proof ``search_pass``
   * - 30 (all)
     - ``each_peak.sv:205``
     - remainder gate's enable inverted, so the divider remainder is not
       cleared on accept
     - caught (``config``). Attempt 0x7E's grid sum is now 3 modulo 4, so a
       remainder left from it changes the detection of 0x80.
   * - 92 (control)
     - ``each_finger_combine.sv:335``
     - ``push || pop`` inverted in the update of output queue entry 1
     - caught (``stalls_odd``, ``stalls_even``). Both runs hold
       ``sym_ready`` low around the detection, so the engine fills its output
       queue.
   * - 93 (control)
     - ``each_link_flush.sv:72``
     - ``!acknowledge_seen`` inverted in the update of ``releasing``
     - survivor. From the RTL, a reset in the cycles before the acknowledge
       falls reopens the link a few ``clk_fab`` edges earlier, within the
       interface's bounds. Not simulated.
   * - 103 (control)
     - ``each_lane.sv:43``
     - ``active`` of lane 12 never reset
     - survivor, proof ``lane_active``
   * - 107 (control)
     - ``each_peak.sv:409``
     - ``count`` loaded in every state
     - survivor, proof ``peak_count``
   * - 108 (control)
     - ``each_search.sv:90``
     - ``handoff_grid == next_grid`` stuck at 0 in ``attempt_ready``
     - survivor, proof ``search_grid``

Cases that were model tests only
--------------------------------

Two outcomes of a fabric reset were covered only by model tests in release
1.1. Both now run on the RTL.

A status report that a flush discards loses its clipped-symbol count. The
parser takes no command word while the core side is flushed, so a status
report is discarded only when it has loaded its slot but not left the
formatter whole when the flush starts. The bench gained an event that holds
``rpt_ready`` low, and ``clipping`` uses it: seven error reports fill the
report FIFO and its output register (17 words), the status report of tag 0x97
loads and writes three of its five words, and a fabric reset loses the error
reports without a count and discards 0x97. The next status report reads
w2 = 0x00030001, one discarded report and the three saturated symbols after
0x97's load. The model follows the report FIFO while ``rpt_ready`` is held
low and stops the generator where it cannot place a report. An RTL copy that
clears the count when the report is sent fails this run (``status report tag
98 counts 4 saturated symbols, expected 3``), where every other run passes.

A fabric reset while a time load waits for its word boundary could take
effect with the core side still flushed only if samples kept arriving during
the reset, and the bench held them back. Bit 31 of a ``fab_reset`` event now
keeps them coming, and the third fabric reset of ``reset_fab`` uses it: load
0x56 takes effect inside the flush, its report is discarded, and status 0x57
counts two discarded reports. The bench of release 1.1 fails this case with an
unexpected time-loaded report of tag 0x56.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - runs
     - 10
     - 10
   * - simulator time, all runs one after another (``rtl_simulation_s``)
     - 20.0 s
     - 21.6 s
   * - the same, ten runs side by side on ten cores
     - 21.3 s and 22.1 s
     - 24.5 s and 25.2 s
   * - line coverage
     - 100% of 1,537
     - 100% of 1,537
   * - branch coverage
     - 599 of 600
     - 599 of 600
   * - gate-level runs (``gatesim``)
     - 20 of 20
     - 20 of 20
   * - proofs in ``make check-mutants``
     - 6
     - 23

Both bench times come from ``signoff run ... --only design,bench`` on
``4e56df6`` and on ``71f6706``, one after the other on the same machine, first
with ``-j 1`` and then twice each with ``-j 10``. The added time is mostly the longer ``stalls_even`` run, whose
quiet segment and pause take it from 71,090 to 170,562 cycles. ``stalls_odd``
grows from 71,285 to 84,913 cycles, ``reset_fab`` from 109,602 to 114,982 and
``clipping`` from 205,749 to 213,544. The other six runs have the same cycle
counts as in release 1.1, and ``workload``, whose activity gives the power
figure, is unchanged.
The one branch not covered is still the ``else`` of ``forward_left !=
20'd0`` (``each_finger.sv:266``), which mutant 8 of the default draw would
need.

Not run
-------

* Metastability is not simulated, so the bounds that the bench holds for the
  link rest on counting synchronizer edges.
* The proofs read one or a few modules each, and several are joined by hand
  (``runs/mutants.rst``).
* A status load within a few core cycles of the start of a flush is not run,
  because the model cannot place it.

Release 2.0
-----------

The release 2.0 RTL adds clock enables, so every draw, which follows the
RTL's text, draws anew. Each draw was run again on the release RTL
(``86b51bc``) with ``signoff run signoff/revelstoke_each.toml --only
lock,design,bench,mutants --seed N`` and its own ``--out`` under
``build/m20``. The bench and its cases are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, release 1.2
     - All modules, release 2.0
     - Control, release 1.2
     - Control, release 2.0
   * - default
     - 28 of 30
     - 27 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 25 of 30
     - 25 of 30
     - 17 of 20
     - 17 of 20
   * - ``--seed 3``
     - 25 of 30
     - 24 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 4``
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20

The default draw's survivors are in ``runs/mutants.rst``. Draws 2 and 4 leave
the same mutants as on release 1.2, some under new numbers because lines
moved (draw 2: 5, 20, 21, 26, 27, 95, 100 and 102; draw 4: 10, 13, 24, 26,
93, 102, 106 and 107), with the same answers as above. Draw 3 leaves 16, 22,
25, 28, 29, 99 and 108, which are release 1.2's 16, 22, 26, 29, 30, 98 and
107, and one new survivor:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
   * - 4 (all)
     - ``each_cmd_report.sv:174``
     - bit 21 of the default arm of the detection report's payload case
       inverted (the sign-off names the case's last line)
     - survivor, proof ``report_index``: a detection has at most four paths,
       so the index stops at word 18 and the default arm is reached only at
       index 0, where the header goes out. A copy of the RTL with bit 21 of
       word 18 itself inverted fails all ten bench runs, since every case
       sends four-path detections.

Survivor 22 of draw 3 (``A_REN`` stuck at 1 in a grid wrapper) now meets the
grid read-data enable, and the proof ``grid_write`` shows that the register
never loads the written word. Draws 2 and 3 remain one and two below the
bar of 26 of 30, and draw 4 meets both bars. No draw, bar or RTL line was
changed for a mutant.

Release 2.1
-----------

The draws were run again on the release 2.1 RTL (``ed7578d``), whose bench
has the eleventh run ``symmetric``, each with ``signoff run
signoff/revelstoke_each.toml --only lock,design,bench,mutants --seed N -j 4``
and its own ``--out`` (``build/signoff/seed2``, ``seed3`` and ``seed4``). The
default draw is that of ``build/signoff/fn``, which also ran the coverage
check.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, release 2.0
     - All modules, release 2.1
     - Control, release 2.0
     - Control, release 2.1
   * - default
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 25 of 30
     - 25 of 30
     - 17 of 20
     - 17 of 20
   * - ``--seed 3``
     - 24 of 30
     - 24 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 4``
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20

Each draw leaves the survivors it left on release 2.0, under the same
numbers and with the same answers: 8, 25, 100 and 107 in the default draw,
whose mutant 7 the check now proved equivalent; 5, 20, 21, 26, 27, 95, 100
and 102 in draw 2; 4, 16, 22, 25, 28, 29, 99 and 108 in draw 3; and 10, 13,
24, 26, 93, 102, 106 and 107 in draw 4. None lies in the new logic.
Survivor 24 of draw 4, bit 14 of the forward count, now has the proof
``forward_count`` (``runs/mutants.rst``). Draws 2 and 3 stay one and two
below the bar of 26 of 30. Each draw took 7 to 8 minutes. No draw, bar or
RTL line was changed for a mutant.
