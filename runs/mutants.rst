Surviving mutants
=================

The sign-off's mutant check on ``2fe7c04`` catches 27 of the 30 mutants drawn
over all modules and 18 of the 20 drawn in control logic, against bars of 26
and 14 (``signoff run signoff/revelstoke_each.toml --only
lock,design,bench,mutants``, folder ``build/signoff/mutants``). Two more
mutants of the draw, lost resets of ``u_cmd.handed_over`` and
``u_cmd.u_report.slot_code``, were proved equivalent by the check itself and
replaced. None of the five survivors below can change an output of the block
in functional use. Each was first sought in the nine bench runs and then
proved unobservable on its own module. They remain survivors of the sign-off's
check and stay listed in the README's open items. No case, bench line, RTL
line or sign-off setting was changed for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Reached in the nine bench runs
     - Proofs
   * - 8 (all)
     - ``each_finger.sv:264``
     - bit 5 of ``forward_left`` stuck at 1 in ``forward_left != 20'd0``,
       which makes the test always true
     - never, since ``forward_left`` was 256 or more at all 23 entries to
       FORWARD
     - ``forward``
   * - 25 (all)
     - ``each_energy.sv:163``
     - ``energy_grid == write_grid`` stuck at 1 in ``forward``
     - never, since no energy term had the offset of the term before it
     - ``drain``, ``energy``
   * - 31 (all)
     - ``each_search.sv:448``
     - ``g_issue[0].group`` is never reset
     - once, a core reset in ``reset_core`` with the group of antenna 0 at a
       value other than 0
     - ``group``
   * - 100 (control)
     - ``each_lane.sv:117``
     - ``!stall && active`` stuck at 1 in ``dump_load`` of lane 1
     - 4 times, where lane 1 ended a pass in a stalled cycle (3 in ``lanes``,
       1 in ``config``)
     - ``drain``, ``lane``
   * - 109 (control)
     - ``each_finger.sv:477``
     - ``!last_slot`` stuck at 1 in the update of ``slot`` and ``gap``
     - 1,408 times, at the last finger of a chip (132 last chips of a symbol
       and 1,276 other chips)
     - ``gap``

The counts of the fourth column come from ``make check-mutant-watch``, which
runs the nine cases in the simulator with counters bound into the RTL
(``tests/mutants/watch.sv``). They are counts of the cases as they stand, not
proofs.

Forward count of the finger engine (8)
--------------------------------------

A take loads ``forward_left`` with the header start H0, and FORWARD steps the
code generator once a cycle until the count reaches 1. The guard
``forward_left != 0`` on the decrement matters only if FORWARD is entered
with a count of 0. The parser refuses an attempt whose H0 is below 256 S with
error code 3 (``field_bad`` in ``each_cmd_parser``), S is at least 1, and the
attempt record is copied unchanged from the queue through the searcher, the
hand-off slot and the peak unit into the engine's hold register. Every take
therefore loads 256 or more. With scan mode at 0 the gated clock of the count
opens only on a take or in FORWARD, and the ``forward`` proof shows that the
count is never 0 in FORWARD. The mutant thus decrements in exactly the cycles
where the RTL does.

The stalls and reset cases enter FORWARD with H0 = 256, the least the parser
accepts with one segment. A trial case, not kept, sent an attempt with S = 1
and H0 = 0 ahead of one with H0 = 256 and paths at the same offsets. The first
got error code 3 and the second was demodulated. The case passed in the bench
build of the mutant check both with ``+signoff_mutant=8`` and without it. The
``errors`` case already sends S = 0 and an H0 of 511 with S = 2, and both are
refused.

Write forwarding of the energy unit (25)
----------------------------------------

The energy unit takes the previous sum in place of the grid word when a term
has the grid and offset of the write still in flight. The mutant drops the
grid from that compare, so it could change a sum only where two consecutive
terms share an offset. The drain presents lanes 0 to L - 1 in order, so
offsets rise by one within a pass. The next pass starts at the same group base
for antenna 1, at the next base for antenna 0, or at 0 in a new segment, while
the pass before ends at the lesser of base + 17 and 511. No two consecutive
terms share an offset, so the forwarding path is never taken, with or without
the mutant.

The ``drain`` proof shows this on the searcher's dump outputs, together with
dumps at least two cycles apart and the first dump after a reset marked as a
first term. The ``energy`` proof takes those three facts as assumptions and
shows that an added term never reaches the energy stage at the offset of the
write register. Over the nine runs the energy unit took 43,420 terms, 22,726
of them added to the grid. The grid changed 31 times between consecutive
terms, always on the first term of an attempt, which is written and not added.
The order of the drain does not depend on any input, so no case can do more.

Group counter of the searcher (31)
----------------------------------

``group`` counts the passes issued for antenna 0. It is read only when a
request completes a pass, a request needs ``active``, and ``active`` is set
only at the start of a segment, which clears ``group`` in the same cycle. A
value left by a reset is therefore overwritten before it is read. The
``group`` proof keeps the mutant's counter beside the RTL's, starting from any
value and holding it through every reset, and shows that the two agree
whenever ``active`` is set.

``reset_core`` resets the core during the search of attempt 0x41 with the
group of antenna 0 at a value other than 0, which is the state the mutant
needs. The next segment cleared it, and the mutant passed that run.

Dump load of lane 1 (100)
-------------------------

A lane loads its dump register when its input register shows the end of a
pass in a cycle without a stall. The mutant loads on the end of a pass alone.
``close`` and ``active`` are loaded from the same window entry, and the
searcher never sets ``last`` there without ``valid``, so only a stall can make
a difference. Through a stall the lane's input register and accumulators
hold, so the mutant loads the same total that the RTL loads in the next cycle
without a stall. The next lane west reads the dump register only when the
chain shifts. The drain starts only after the last lane pair has ended its
pass, nine advances after the first pair, and shifts the chain 18 times in the
next 36 cycles, while the first pair ends its next pass 256 positions later.

The ``drain`` proof shows on the searcher that the chain never shifts while
the input register of the first lane pair holds the end of a pass, and that
``last`` always comes with ``valid``. The ``lane`` proof takes both as
assumptions and shows that the mutant's dump register equals the RTL's in
every cycle in which the chain shifts. Lane 1 ended a pass in a stalled cycle
4 times over the nine runs, so the mutated load did happen, and the mutant
passed all nine runs in the sign-off's check.

Finger issue slot (109)
-----------------------

The engine issues one finger a cycle, with a gap after each finger on the last
chip of a symbol. The mutant also acts on the last finger of a chip, where it
sets ``gap`` or moves ``slot`` past ``last_finger``. In that cycle the chip is
done and the engine leaves ISSUE for CHECK or DRAIN. ``slot`` and ``gap`` are
read only in ISSUE, through ``issue``, ``last_slot`` and the despread
registers, which load only on ``issue``. The engine enters FETCH or ISSUE only
through ``go``, which clears both. The ``gap`` proof keeps the mutant's slot
and gap beside the RTL's and shows that they agree in FETCH and ISSUE. Every
frame of the nine runs reaches the mutated term, 1,408 times in all.

Draws with seeds 2 and 3
------------------------

On the release 1.1 RTL the sign-off's mutant check catches 24 of the 30
mutants drawn over all modules with ``--seed 2`` and 22 of 30 with ``--seed
3``. Eight of the survivors lie in the searcher, the lanes, the finger engine
and the grid ports, and six in the link's synchronizers and report register
(below, Link flops through a reset). None of them can change an output of the block with scan
mode at 0, so no bench run can show them, and each is answered by a proof on
its module. The bench and its cases are unchanged for them, and they remain
survivors of the sign-off's check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Reached in the ten bench runs
     - Proofs
   * - 27 (seed 2, all)
     - ``each_lane.sv:94``
     - bit 17 of ``total_q`` of lane 9 inverted
     - in every term, over 2,575 passes of lane 9, none of an odd number of
       terms
     - ``lane_sign``
   * - 28 (seed 2, all)
     - ``each_search.sv:154``
     - ``state[1]`` stuck at 0 in ``state == LOAD`` (``code_load``)
     - 18 cycles in EXPIRE (3 in ``reset_core``, 12 in ``errors``, 3 in
       ``overrun``)
     - ``search_load``
   * - 95 (seed 2, control)
     - ``each_search.sv:299``
     - ``prime_count[1]`` stuck at 0 in ``prime_count - 2'd1``
     - 45 priming steps from a count of 2, one in each segment
     - ``search_prime``
   * - 100 (seed 2, control)
     - ``each_search.sv:561``
     - ``drain_active`` stuck at 1 where it selects the drain steps
       (``dump_valid``)
     - 548,082 idle cycles of the drain between a reset and the first drain
     - ``search_dump``
   * - 22 (seed 3, all)
     - ``each_sram_512x32.sv:14``
     - ``A_REN`` of grid 1 also high on writes
     - 18,844 writes of grid 1, after which the mutant's macro presents the
       written word for 294,488 cycles in all
     - ``grid_energy``, ``grid_peak``, ``grid_owner``
   * - 26 (seed 3, all)
     - ``each_finger.sv:552``
     - ``state[0]`` stuck at 0 in ``state == FORWARD`` (``code_step``)
     - 482,369 cycles in CHECK, all with a forward count of 0
     - ``finger_step``
   * - 29 (seed 3, all)
     - ``each_search.sv:210``
     - ``counting`` is never reset
     - once, a core reset in ``reset_core`` while counting
     - ``search_count``
   * - 30 (seed 3, all)
     - ``each_search.sv:448``
     - ``g_issue[0].group`` is never reset
     - once, a core reset in ``reset_core`` with the group of antenna 0 at a
       value other than 0
     - ``group``

Mutant 30 of seed 3 is the same mutant as 31 of the draw above, and the
``group`` proof answers it as it stands. The counts come from ``make
check-mutant-watch``, whose counters now also follow these mutants, and none
of its new checks (a lane pass of an odd number of terms, a forward count in
CHECK) fired.

Lane accumulator sign (27)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inverting bit 17 of the 18-bit sum adds 2^17 modulo 2^18 with every term.
A pass opens at offset 0 and closes at offset 255 with every offset between,
so the lane adds 256 terms and loads its dump register with the RTL's total.
The accumulator differs only after an odd number of terms, and nothing else
reads it. The ``lane_sign`` proof joins the searcher to lane 9 (PHASE 1, lane
pair 4). It follows the offset parity down the pass window into the lane's
input register and shows that a pass closes after an even number of terms,
that the mutant's accumulator is the RTL's with bit 17 inverted after an odd
number, and that the two dump registers are equal in every cycle. On the bad
input, which inverts bit 16 instead, the accumulators differ after the first
term.

Code load in EXPIRE (28)
~~~~~~~~~~~~~~~~~~~~~~~~

Without bit 1 the compare also matches EXPIRE, so the mutant loads the code
generator from the expiring attempt. EXPIRE always returns to IDLE, and the
next attempt passes through LOAD, which loads the generator from its own
record. Until then the generator is not stepped, saved or restored, and its pn
bits enter the window only beside invalid entries, which the lanes do not add.
The ``search_load`` proof marks a load that the RTL does not make and shows
that no step, save, restore or stream position comes before the next load of
both. It takes from ``drain`` that the stream runs only in RUN. The bad input
compares with bit 2 stuck at 1, which also matches RUN.

Priming count (95)
~~~~~~~~~~~~~~~~~~

The RTL primes with the count 2, 1, 0. The mutant clears bit 1 before the
decrement and counts 2, 3, 0, so priming ends in the same advance, and the
count is read nowhere else. The ``search_prime`` proof keeps the mutant's
count beside the RTL's and shows that priming and feeding agree in every
cycle. The bad input clears bit 0 instead, which counts 2, 1, 3, 1 and never
ends priming.

Dumps before the first drain (100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant decides ``dump_valid`` as if the drain were active, so it also
dumps while the drain is idle with ``drain_lane`` below 17. A drain leaves
``drain_lane`` at 17, and only a reset returns it to 0, so the extra dumps
come in every cycle from a reset to the first drain. They are first terms of
segment 0 at offset 0 of grid 0, which the energy unit writes without a read.
The first drain after the reset is pass 0 of segment 0 on grid 0, and its
first dump writes offset 0 again before any term is added to it. No attempt
is handed off before it, so the peak unit reads neither grid. The
``search_dump`` proof keeps the mutant's ``dump_valid`` beside the RTL's and
shows that they differ only in that state. On the bad input, which starts from
any state without a reset, it fails at once. Note that these dumps come in
consecutive cycles, which an assertion of ``each_energy`` would report, but
the sign-off reads the RTL without its assertions.

Grid word after a write (22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With read enable high on a write, the macro of grid 1 presents the written
word, where the RTL's macro holds the word last read. The writes themselves
are unchanged. The energy unit adds a grid word only two cycles after its own
read of that grid, and the peak unit samples one only two cycles after its own
read, when both macros present the word read. The ``grid_energy`` and
``grid_peak`` proofs model the output of both macros side by side, with the
stored word a free input, and show that every word the energy unit adds and
every word the peak unit samples is the same for both. They assume that the
energy unit and the peak unit never use one grid in the same cycle, which the
``grid_owner`` proof shows on the searcher, the energy unit and the peak unit
together. The searcher takes an attempt only onto a grid that is neither held
by the peak unit nor waiting in the hand-off slot, and every term in the energy
unit belongs to the attempt in RUN. The bad input of the first two passes the
word through one more register, and both proofs then find a write between a
read and its use. That of ``grid_owner`` lets the peak unit take hand-offs
that the searcher did not make.

Forward count in CHECK (26)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without bit 0 the compare also matches CHECK, so ``code_step`` follows the
forward count there too. FORWARD ends at a count of 1 or 0, and the count,
whose clock opens only on a take or in FORWARD, stays at 0 until the next
take. The ``finger_step`` proof shows that the count is 0 from CHECK to DRAIN
and that the mutant's ``code_step`` equals the RTL's in every cycle. The bad
input takes the compare stuck at 0.

Segment count through a reset (29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a reset a set ``counting`` survives a core reset, and the cycle count
then runs from the reset. The count is read only at the end of a segment in
RUN, and every segment starts with ``run_go``, which clears both. The
slowest-segment count, and with it ``handoff_cycles``, loads only at the end of
a segment. The ``search_count`` proof keeps the mutant's ``counting``, from any
value and through every reset, with its count, maximum and hand-off copy. It
shows that the first two equal the RTL's in RUN and the others in every cycle.
The bad input also loses the clear at ``run_go``.

Link flops through a reset (20, 21, 102, 16, 98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flops of the link's synchronizers are reset only while both reset pins are
low, through the link's own reset synchronizers, which hold their outputs low
for at least two rising edges of their clock after the pins rise. A flop
without its reset takes its input at each of those edges, and that input is
itself in reset or zeroed by then. This covers the write pointer's
synchronizer into ``clk_core`` (20 of seed 2), the flush request's
synchronizer into ``clk_core`` (21 and 102 of seed 2) and the request
synchronizer into ``clk_fab`` (16 of seed 3). ``rpt_held`` (98 of seed 3) is
cleared at the next ``clk_fab`` edge while the fabric side is closed, and
``rpt_valid`` is ``rpt_held`` gated by ``fab_open``, which is 0 throughout a
fabric reset.

The ``link_resets`` proof takes ``each_link`` with both reset synchronizers of
the top, starts with both pins low, holds scan mode at 0 and lets every input
move freely after that. It keeps each mutant flop beside the RTL's, from any
start value, and shows that the two agree whenever their reset has ended (for
``rpt_held``, whenever the fabric side is open). Its bad input lets scan mode
rise, which takes the reset pins past their synchronizers, and fails at step
1. The first stage of the flush request's synchronizer (21) needs the clock
ratio as well: ``flush_request`` rises only after the fabric side's link
reset has ended, and ``clk_core``, at 117.96 MHz against 100 MHz, releases its
link reset first. The ``link_stage`` proof models the ratio as at least one
``clk_core`` edge between any two ``clk_fab`` edges, and shows that
``flush_request`` is 0 while the core side's link reset lasts and that the
mutant's stage equals the RTL's after it. Without the ratio it fails at step 7.

Three more survivors of these draws are now caught by the bench. The bench
offers samples while the core reset is in force and at the two edges after
it, where they must be dropped, which catches the core reset's synchronizer
taken out of functional mode (104 of seed 2, ``stalls_odd``). It checks that
the link is closed while both pins are low in scan mode, which catches the
fabric reset's pin held inactive in scan mode (12 of seed 3, every run). A
long fabric reset now ends with a second pulse of about 1 ns between the third
and fourth ``clk_fab`` edges after the release, just before the flush would
end, after which the link must stay closed for two edges as after any reset.
That catches the fabric reset's synchronizer taken out of functional mode (14
of seed 2, ``reset_fab``).

The release flag of the flush handshake (107 of seed 3, control) remains a
survivor. With ``!releasing`` stuck at 1 the fabric side starts a new flush
while the core side still acknowledges the last one. ``make check-link`` fails
on an RTL copy with this mutant, through the design's own assertion
``fab_start |-> !acknowledge_seen``, which the sign-off leaves out. A bounded
comparison of the link with and without the mutant (scan mode 0, clock ratio
modelled; not kept) found ``cmd_ready`` differing at step 18, so the mutant
is observable and no equivalence proof exists. Both versions stay within the
interface's bounds for closing and reopening the link, so no port rule of the
bench separates them.

Draw with seed 4
----------------

``--seed 4`` was drawn once the bench had been strengthened for draws 2 and 3,
and caught 24 of 30 over all modules and 15 of 20 in control logic
(``runs/mutant_draws.rst``). Three of its survivors are now caught by the
bench, two of them in the count of all modules. Six are proved unable to
change an output with scan mode at 0, and two remain survivors.

Segment cycle count (25)
~~~~~~~~~~~~~~~~~~~~~~~~

With ``read_fired`` left out of the count's clock enable, the first read of a
segment does not load the count with 1, so every count is one low. The
detection report gives the slowest segment's count in w5, which the bench
compared with a range of 14,856 to 24,576 cycles only, because sample writes
stall the search at instants that the model does not place to the cycle. A
segment counts 14,896 cycles plus one for every stalled cycle. A new case
event, ``pause``, holds the sample instants back, and ``stalls_even`` now
sends a second attempt (0x21) whose samples are all stored and whose segment
runs inside a pause of 224 chips, so the model gives its w5 exactly. The
mutant fails there with ``word 6 is 00003a2f, expected 00003a30``.

Divider remainder of the peak unit (30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the remainder gate's enable inverted, the remainder is not cleared when
an attempt is accepted and keeps changing between attempts. After a window of
one segment it stays 0, and after one of two segments it settles to 0 when
bit 1 of that window's grid sum is 0, which was so for both two-segment
windows of the cases. ``config`` now gives attempt 0x7E a path amplitude of
1.09 in place of 1.1, so that its grid sum is 3 modulo 4 (the generator
asserts 2 or 3), and the remainder carried into 0x80 changes its mean,
threshold and paths. The mutant fails on the detection report of 0x80.

Output queue of the finger engine (92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant updates ``stored_valid`` of queue entry 1 only when neither a push
nor a pop happens, so it shows only with two or more symbols waiting. The
decoder's random pauses last at most 160 cycles, and the long holds of
``overrun`` fall in frames that are cut, where any prefix of the frame is
accepted. ``stalls_even`` and ``stalls_odd`` now hold ``sym_ready`` low from
100 chips before the detection to 150 chips after it, so the engine fills the
queue and waits for room, and the generator checks that the detection falls
inside the hold with the guard margin. Both runs fail on the first symbol.

Proved survivors
~~~~~~~~~~~~~~~~

* 10, ``each_energy.sv:227``: ``write_now`` stuck at 1 in the hold of
  ``write_pending``. A pending write is blocked by a read only when two dumps
  come exactly three cycles apart, which the searcher never does, so
  ``write_pending`` never lasts a second cycle. ``drain`` now also asserts
  that no two dumps are three cycles apart, and ``energy_write`` takes both
  spacings as assumptions and shows that the mutant's ``write_pending``
  equals the RTL's.
* 13, ``each_clock_gate.sv:8``: the test enable of one clock gate of the
  finger engine's fetch cache stuck at 0. It acts only with scan mode at 1,
  which the bench raises only around its first reset, and the entry register
  is reset before any output is judged. ``gate_test`` shows that the gate
  gives the RTL's gated clock with scan mode at 0.
* 26, ``each_search.sv:563``: bit 2 of ``drain_pass + 1`` inverted. The
  mutant's count runs through all 64 values as a fixed one-to-one function of
  the RTL's, which keeps bit 0 and maps the last pass, 58, to 58. The count is
  read only through bit 0 and that compare. ``search_pass`` keeps the
  mutant's count beside the RTL's and shows both facts.
* 103 (control), ``each_lane.sv:43``: ``active`` of lane 12 never reset. The
  core reset reaches the lanes through its synchronizer, so it lasts at least
  one ``clk_core`` edge, at which ``active`` takes ``valid``, which the
  searcher holds at 0 in reset. ``lane_active`` shows on the synchronizer and
  the lane that the mutant's flop equals the RTL's once the reset ends.
* 107 (control), ``each_peak.sv:409``: ``count`` loaded in every state. It
  leaves the peak unit only in OFFER, where the slots and the threshold hold,
  so a recount gives the same value. ``peak_count`` keeps the mutant's copy
  and shows that it equals ``count`` in OFFER and that every output is valid
  only in OFFER.
* 108 (control), ``each_search.sv:90``: ``handoff_grid == next_grid`` stuck
  at 0 in ``attempt_ready``. While the hand-off slot is full its grid is never
  the next grid, so the term was always 0. ``search_grid`` shows this.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

* 24, ``each_finger.sv:267``: bit 14 inverted in ``forward_left - 1``. Every
  case sends a header start H0 below 2^14, and from there the mutant's count
  alternates between v and v + 2^14 - 1. With an odd H0 it reaches 1 when
  the RTL's does, and with an even H0 it steps the code H0 times and enters
  CHECK one cycle late, which no symbol or report shows. An H0 of 2^14 or
  more, which the specification allows, would show it, but the frame must be
  stored before it is demodulated, so such a run needs about 16,700 chips,
  1.3 million cycles more than any case, and an estimated 14 s more of the
  bench's 40 s. It was not tried. The mutant can change outputs, so no proof
  is possible.
* 93 (control), ``each_link_flush.sv:72``: ``!acknowledge_seen`` inverted in
  the update of ``releasing``. From reading the RTL, a reset pin that falls
  in the few ``clk_fab`` cycles before the acknowledge falls then starts or
  ends the next flush at once, and ``cmd_ready`` returns a few edges earlier,
  within the interface's bounds for reopening the link, like mutant 107 of
  draw 3. This was not simulated.

Proofs
------

``make check-mutants`` runs the twenty-six proofs of ``tests/mutants/survivors.sby``
in sby with Yosys and Yices. Each reads its module as the sign-off reads the
RTL, with the RTL's own assertions ignored, and models the kit's clock gate as
a latch open while the clock is low followed by an AND. ``lane_sign`` and
``grid_owner`` read more than one module, and ``grid_energy`` and
``grid_peak`` replace each grid macro with a model of its output as the RTL
and the mutant drive it. Reset is asserted in the first cycle and free after
it. ``test_mode`` is held at 0, because scan
mode is 0 in functional use, except in ``group``, which holds for either
value. Each proof passes by k-induction at a depth of 8
steps (four clock cycles with the clocks modelled). Before the proofs, the
target runs each of them on a bad input, where it must end with a
counterexample, and then the watch on a bad copy of the RTL and on every
bench run.

.. list-table::
   :header-rows: 1

   * - Proof
     - Module
     - Claim
     - Result
     - Bad input
     - Result on it
   * - ``forward``
     - ``each_finger``
     - ``forward_left`` is not 0 in FORWARD, given H0 of 256 or more from the
       peak unit
     - pass
     - any H0
     - counterexample at step 7
   * - ``gap``
     - ``each_finger``
     - the mutant's ``slot`` and ``gap`` equal the RTL's in FETCH and ISSUE
     - pass
     - the issue condition stuck at 0
     - counterexample at step 19
   * - ``group``
     - ``each_search``
     - the mutant's ``group`` equals the RTL's while ``active`` is set
     - pass
     - no clear at the start of a segment
     - counterexample at step 9
   * - ``drain``
     - ``each_search``
     - consecutive dumps differ in offset and are two cycles apart or more,
       the first dump after reset is a first term, ``last`` comes with
       ``valid``, and the chain never shifts while the first lane pair holds
       the end of a pass; no two dumps come three cycles apart
     - pass
     - scan mode allowed
     - counterexample at step 11
   * - ``energy``
     - ``each_energy``
     - an added term never reaches the energy stage at the write register's
       offset, given the dump order of ``drain``
     - pass
     - a dump may repeat the offset before it
     - counterexample at step 11
   * - ``lane``
     - ``each_lane``, PHASE 1
     - the mutant's dump register equals the RTL's whenever the chain shifts,
       given the guarantees of ``drain``
     - pass
     - load in every active cycle
     - counterexample at step 5
   * - ``finger_step``
     - ``each_finger``
     - the forward count is 0 from CHECK to DRAIN, and the mutant's
       ``code_step`` equals the RTL's
     - pass
     - the compare stuck at 0
     - counterexample at step 7
   * - ``search_prime``
     - ``each_search``
     - the mutant's ``priming`` and ``feeding`` equal the RTL's
     - pass
     - bit 0 of the count stuck at 0
     - counterexample at step 13
   * - ``search_load``
     - ``each_search``
     - no step, save, restore or stream position between a load that only the
       mutant makes and the next load of both, given the stream of ``drain``
     - pass
     - bit 2 of the state stuck at 1
     - counterexample at step 3
   * - ``search_count``
     - ``each_search``
     - the mutant's ``counting`` and count equal the RTL's in RUN, and its
       slowest-segment count and ``handoff_cycles`` in every cycle
     - pass
     - no clear at ``run_go``
     - counterexample at step 9
   * - ``search_dump``
     - ``each_search``
     - the mutant's ``dump_valid`` differs only before the first drain after
       a reset, on a first term at offset 0 of grid 0
     - pass
     - any start state, with no reset
     - counterexample at step 0
   * - ``lane_sign``
     - ``each_search`` and ``each_lane``, PHASE 1
     - a pass of lane pair 4 has an even number of terms, and the mutant's
       dump register equals the RTL's
     - pass
     - bit 16 inverted
     - counterexample at step 29
   * - ``grid_energy``
     - ``each_energy``
     - every grid word the energy unit adds is the same from both macros,
       given one owner per grid
     - pass
     - the word taken a cycle late
     - counterexample at step 13
   * - ``grid_peak``
     - ``each_peak``
     - every grid word the peak unit samples is the same from both macros,
       given one owner per grid
     - pass
     - the word taken a cycle late
     - counterexample at step 5
   * - ``grid_owner``
     - ``each_search``, ``each_energy`` and ``each_peak``
     - the energy unit and the peak unit never request one grid in the same
       cycle, given the dumps of ``drain``
     - pass
     - hand-offs to the peak unit from free inputs
     - counterexample at step 3
   * - ``link_resets``
     - ``each_link`` and two ``each_reset_sync``
     - the mutants' synchronizer flops equal the RTL's once their reset has
       ended, and ``rpt_held`` while the fabric side is open
     - pass
     - scan mode allowed
     - counterexample at step 1
   * - ``link_stage``
     - ``each_link`` and two ``each_reset_sync``
     - ``flush_request`` is 0 while the core side's link reset lasts, and the
       mutant's first stage equals the RTL's after it, given a ``clk_core``
       edge between any two ``clk_fab`` edges
     - pass
     - any clock ratio
     - counterexample at step 7
   * - ``peak_count``
     - ``each_peak``
     - a copy of ``count`` loaded in every cycle equals ``count`` in OFFER,
       and every output of the unit is valid only in OFFER
     - pass
     - the compare in every state
     - counterexample at step 13
   * - ``gate_test``
     - ``each_clock_gate``
     - the gate with its test enable at 0 gives the RTL's gated clock, with
       scan mode at 0
     - pass
     - scan mode allowed
     - counterexample at step 1
   * - ``energy_write``
     - ``each_energy``
     - the mutant's ``write_pending`` equals the RTL's, given dumps two
       cycles or more and never three cycles apart
     - pass
     - dumps three cycles apart allowed
     - counterexample at step 9
   * - ``search_pass``
     - ``each_search``
     - the mutant's pass count is a fixed one-to-one function of the RTL's
       that keeps bit 0 and the last pass
     - pass
     - any start state, with no reset
     - counterexample at step 0
   * - ``search_grid``
     - ``each_search``
     - the hand-off slot's grid is never the next grid while the slot is
       full, and ``attempt_ready`` equals the mutant's
     - pass
     - any start state, with no reset
     - counterexample at step 0
   * - ``lane_active``
     - ``each_reset_sync`` and ``each_lane``, PHASE 0
     - the mutant's ``active`` equals the RTL's once the core reset ends
     - pass
     - reset taken straight from the pin
     - counterexample at step 4

The watch's bad input is a copy of the RTL whose drain starts after the first
lane pair ends its pass. It stopped with ``dump chain shifts while a lane
closes a pass`` on ``stalls_even``. In two runs from an empty
``build/check/mutants`` the whole target took 57 s and 73 s of wall time and
63 s and 75 s of processor time, most of it in the watch. With the fifteen
proofs and the watch over the ten bench runs it took 85 s of wall time and
102 s of processor time, on four cores, with seventeen 95 s of wall time
and 108 s of processor time, and with twenty-three 157 s of wall time and
170 s of processor time, beside four mutant checks on twelve cores.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build/signoff/mutants``)
     - After (``build/signoff/final``)
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - bench processor time, nine runs
     - 32.1 s
     - 34.2 s
   * - line and branch coverage
     - not run
     - 100% of 1,525 lines, 99.8% of 596 branches

The bench and its cases are unchanged, so the additions cost the bench no
processor time. The two bench figures differ only by the load on the machine,
which was shared with a layout run and other jobs, and in the second run also
with the coverage check. Per run the second gave 7.1 s for ``lanes``, 6.0 s
for ``config``, 5.5 s for ``overrun``, 4.2 s for ``reset_core``, 3.2 s for
``workload``, 2.7 s for ``reset_fab``, 2.6 s for ``errors``, 1.6 s for
``stalls_even`` and 1.4 s for ``stalls_odd``. The first run was made on
``2fe7c04`` as it stands and the second with the files of this record
added. The one branch that coverage
misses is the ``else`` of ``forward_left != 20'd0`` at ``each_finger.sv:264``,
which is the branch mutant 8 would need.

Not covered
-----------

* Scan mode. With ``test_mode`` at 1 every clock gate is open, and all
  proofs but ``group`` leave that case out. The bench raises ``scan_mode`` only around the
  first reset, while every unit is idle.
* The ``drain`` proof and the ``energy`` and ``lane`` proofs are joined by
  hand. The assumptions of the latter two are assertions of ``drain``, with
  the stall copy of lane 1 (``lane_stall[0]``) shown equal to ``stall``.
* The copy of the attempt record from the parser into the finger engine's
  hold register, on which ``forward`` rests, is read from the RTL and not
  proved. The parser's bound is checked in the ``errors`` case.
* ``search_load`` assumes that the stream runs only in RUN, which ``drain``
  asserts, and the two are joined by hand.
* ``grid_owner`` takes two assertions of ``drain`` as assumptions: dumps come
  only from an active drain, and the drain runs only in RUN. ``grid_energy``
  and ``grid_peak`` in turn assume the claim of ``grid_owner``. These proofs
  are joined by hand. The macro model of the grid proofs returns a free word on every read
  and leaves the address out, since the writes, and so the stored words, are
  the same for the RTL and the mutant.
* ``link_stage`` holds only for clocks whose ratio keeps a ``clk_core`` edge
  between any two ``clk_fab`` edges, as the interface's 117.96 MHz and
  100 MHz do. ``link_resets`` assumes that both reset pins are low at
  power-up.
* The bad inputs of ``search_dump``, ``search_pass`` and ``search_grid`` start
  from any state without a reset and fail at once. They show that the claims
  are not empty, but a drain pass takes over 256 cycles, and no bad input
  closer to the mutant fails within the proofs' depth.
* ``peak_count`` needs the grid-scan invariants of ``grid_peak``, and
  ``energy_write`` the dump spacings of ``drain``, joined by hand.
* The proofs are written for 18 lanes, as ``each_pkg`` sets them.

Release 2.0
-----------

The release 2.0 RTL adds clock enables (specification, Release 2.0 power
changes), so the default draw, which follows the RTL's text, draws anew. On
``86b51bc`` with the parser and fetch enables, and again in the sign-off run
of the release layout (``680b9e4``), it catches 27 of 30 and 18 of 20. Its
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Answer
   * - 7 (all)
     - ``each_cmd.sv:60``
     - ``u_cmd.handed_over`` never reset
     - proof ``cmd_handoff``: the queue is empty while the core reset lasts,
       and the reset lasts at least one edge through its synchronizer, so the
       flop takes 0 before the reset ends
   * - 8 (all)
     - ``each_finger.sv:266``
     - bit 5 of ``forward_left`` stuck at 1 in ``forward_left != 20'd0``
     - proof ``forward``, as before
   * - 25 (all)
     - ``each_energy.sv:163``
     - ``energy_grid == write_grid`` stuck at 1 in ``forward``
     - proofs ``drain`` and ``energy``, as before
   * - 100 (control)
     - ``each_lane.sv:119``
     - ``!stall && active`` stuck at 1 in ``dump_load`` of lane 1
     - proofs ``drain`` and ``lane``, as before; ``lane`` passes on the lane
       with its new input enable
   * - 107 (control)
     - ``each_grid_port.sv:43``
     - ``!write`` stuck at 1 in the new ``read_landing``, so the read data
       also loads after a write
     - proof ``grid_landing``: the macro output holds through a write, so the
       register loads the word it already holds

Three proofs were added, each with a bad input that must fail:

.. list-table::
   :header-rows: 1

   * - Proof
     - Module
     - Claim
     - Bad input
   * - ``grid_landing``
     - ``each_grid_port`` with a model of the macro that returns any word on
       a read and holds it through a write
     - from the first read on, the mutant's read data equals the RTL's
     - the register loaded a cycle late
   * - ``grid_write``
     - ``each_grid_port``, the mutant's macro returning the written word
       after a write (``A_REN`` stuck at 1, draw 3)
     - the mutant's read data equals the RTL's, because the register loads
       only after a read
     - the register loaded in every cycle, as before the enable
   * - ``cmd_handoff``
     - ``each_cmd`` behind the core reset synchronizer
     - once the reset ends, the mutant's ``handed_over`` equals the RTL's
     - the reset taken straight from the pin

``make check-mutants`` now runs 26 proofs, and every one of them passed, and
failed on its bad input, in the own checks of the release layout.

Release 2.1
-----------

The release 2.1 RTL (``ed7578d``) adds the soft-symbol range, and the bench
has an eleventh run, ``symmetric``. The default draw on it catches 28 of 30
and 18 of 20 (``signoff run signoff/revelstoke_each.toml --only
lock,design,bench,coverage,mutants -j 4``, folder ``build/signoff/fn``). The
check proved the lost reset of ``u_cmd.handed_over`` (7) equivalent this time
and replaced it. The survivors are release 2.0's 8, 25, 100 and 107, with the
same proofs. No mutant of this draw, or of the draws with seeds 2, 3 and 4
(``runs/mutant_draws.rst``), lies in the new logic.

Forward count bit 14 (24 of draw 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 24 of draw 4 inverts bit 14 of ``forward_left - 20'd1``
(``each_finger.sv:268``). It changes the symbols of a frame whose header
start H0 is 2^14 or more, which no bench run has, because the frame must be
stored before it is demodulated. The new proof ``forward_count`` reads
``each_finger`` with every header start of 20 bits allowed. It keeps the H0 of
the attempt taken and counts the code steps from START, and shows that the
count and ``forward_left`` add up to H0 throughout FORWARD, so FORWARD steps
the code generator exactly H0 times. It passes by k-induction at depth 8.
Its bad input is the RTL with the mutant's change, a copy of
``each_finger.sv`` that make writes into ``build/check/mutants``, read without
the invariant. It ends with a counterexample at step 9, where an H0 of 16,386
leaves FORWARD after two steps. The mutant can change an output, so it stays
a survivor of the sign-off's draw, but the project's own check now fails on
it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Module
     - Claim
     - Result
     - Bad input
     - Result on it
   * - ``forward_count``
     - ``each_finger``
     - FORWARD steps the code generator exactly H0 times, for every H0 of
       20 bits
     - pass
     - the RTL with bit 14 of the decrement inverted
     - counterexample at step 9

``make check-mutants`` now runs 28 proofs. On the release 2.1 RTL every one
passed and failed on its bad input, and the watch passed all eleven bench
runs, in 2 min 35 s of wall time beside other jobs. In ``symmetric`` the
watch saw FORWARD entered 4 times with a lowest count of 256.
