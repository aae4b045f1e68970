Release 4.1
===========

Release 4.1 mends the link's fabric reset in the RTL that release 2.1's
block and both grades of the compact derivative share, withdraws the rule on
the card controller that release 4.0 added to the interface, and lays both
layouts out anew.

The fault
---------

Release 4.0 recorded a command FIFO transfer in one flop (``wr_step``) and
wrote the free slot through its word gate at every edge where ``cmd_valid``
was 1. Both endpoints sample ``cmd_valid`` at the same ``clk_fab`` edge, and
the fabric reset clears neither. A card controller whose registers take
``rst_fab_n`` as an asynchronous reset clears ``cmd_valid`` and ``cmd_data``
as the pin falls, at any phase; release 4.0 answered this with a sentence in
the interface that forbade such a controller. With the pin 0.2 ns before an
edge and ``cmd_valid`` reaching ``wr_step`` 0.3 ns after the word gates, the
flop recorded a transfer whose slot kept an older word, its pointer reached
the core side before the flush closed it, and the parser read a word that
was never sent.

``make check-link`` now runs its fabric reset sweep twice, with a controller
that clears its outputs 1 ns after the next ``clk_fab`` edge and with one
that clears ``cmd_valid``, ``cmd_data`` and ``rpt_ready`` at once with the
pin, and its 1,000 random resets use either controller. A report scoreboard
judges every word handed out at the port against the words the formatter
put into the report FIFO: in order, none repeated, changed or put in, and
none lost but those a flush empties. On release 4.0's link (``523fcae``) with
the skew of the check's copy, the sweep with the controller that clears at
once fails at every ``clk_core`` phase (85 of 85 at 8.477 ns, 82 of 82 at
8.138 ns, each a word handed out that the port did not take); with the
controller that clears at the next edge it passes and the parser reads the
word offered at the reset edge (85 times). ``check-link`` requires that
failure (``check-link-release40-bad``).

The mend
--------

The core side has a request flop of its own in ``clk_core``, set at once by
either reset pin, read only through a two-flop synchronizer and cleared once
that shows it. The side closes as the synchronizer shows the request, ahead
of the flush handshake, and the request starts the same six-edge arming as a
core reset, so the side opens again only after a flush whose request it sees
well after the reset (specification, Link flush). The request flop is set no
later than the edge that meets the pin's fall, and the pointer of a transfer
recorded there is published at the next ``clk_fab`` edge, so the core side is
closed from the edge at which it could first read that word, and the flush
discards it.

Three forms were tried. The first (``92c67de``) synchronized the ``clk_fab``
request flop into ``clk_core`` and held the side closed until a flush had
reached it. The sign-off's crossings check failed it: it reads that flop as
the first stage of the reset pins' synchronizer, which may feed only one
flop of its own clock. The second (``7412505``) gave the core side its own
flop, set by the pins, and let its rise start the arming; the locked bench
failed all twelve runs of the faster grade, because after power-up the core
side saw the flop only when the link reset released, began a new arming
there, and the first flush ended before it, so the side stayed closed. The
flop is now active low (``0a04e9a``), so the link reset holds it at its
requesting value as it holds the core run synchronizer, and its release
after that reset starts no arming.

The link check's skewed copy also delays the core side's request flop 1.0 ns
to its synchronizer. With that delay at 9.0 ns the copy still passes; at
10.5 ns and 12.0 ns the sweep with the controller that clears at once fails
(a word handed out that the port did not take), which bounds the margin the
ordering leaves. On the block's routed layout of the clean build of
``86b262d`` (sign-off database and slow-corner SPEF, one timer session),
``rst_fab_n`` reaches the reset pin of the core side's request flop in
1.240 ns and the flop's output reaches its synchronizer 0.325 ns after the
flop's clock; the timer does not trace the flop's reset-to-output arc.
``rst_core_n`` reaches the same flop in 5.460 ns, which orders nothing: a
core reset does not clear the controller's outputs.

The flop also closes and arms the core side after a core reset, so the core
run synchronizer and its arming now duplicate it: the default draw's mutant
19 (``u_core_run_sync.stage1`` stuck at 1), which the extra bench caught in
release 4.0, survives, and ``check-link-ports``' two bad copies (no core
reset synchronizer; a side left armed at a reset) pass unless the request
flop is cut off as well, which they now do.

Checks on the RTL
-----------------

In the working checkout, on ``86b262d``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-link``, 8.477 ns
     - passed on the RTL and on the skewed copy; both fabric reset sweeps
       0 faults; the three bad copies, release 3.2's link and release 4.0's
       skewed link failed as required
   * - ``make check-link-x100``
     - the same at 8.138 ns
   * - ``make check-link-ports``, ``check-discard-count``,
       ``check-reset-rtl``
     - passed, each with its bad cases failing
   * - ``signoff run --only lock,design,bench`` of the block and the faster
       grade
     - 16 of 16 items each

Layouts and sign-off
--------------------

``make`` lays the block out with ``flow/settings.tcl`` on release 2.0's
outline, pins and supply pins, and the derivative with its own settings on
release 3.0's outline, as for release 4.0; no setting changed. Each layout
takes about two minutes. A clean clone of ``86b262d`` with an empty build
folder was laid out (``make gds``, ``make gds-compact``), signed off with
``--record`` for all three configurations side by side (``SIGNOFF PASS``, 29
checks each; the record written to ``runs/signoff.csv`` at ``ee4e9e0``), and
then ``make signoff`` and ``make signoff-compact`` ran in the same clone
after pulling that record:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Static IR drop
     - Bench time
   * - ``revelstoke_each``
     - ``SIGNOFF PASS``, 30 checks
     - +1.004 at 8.477
     - +0.083
     - 15.244
     - 0.062%
     - 35.4 s
   * - ``revelstoke_each_compact``
     - ``SIGNOFF PASS``, 30 checks
     - +1.048 at 8.477
     - +0.095
     - 15.186
     - 0.059%
     - 40.4 s
   * - ``revelstoke_each_compact_x100``
     - ``SIGNOFF PASS``, 30 checks
     - +0.709 at 8.138
     - +0.095
     - 15.324
     - 0.060%
     - 45.4 s

Each mutant check caught 26 of 30 of the default draw by the bench alone
(the bar) and 18 of 20 in control logic; the survivors are the lost reset of
``u_cmd.handed_over`` (its equivalence proof undecided within the time-out,
beside the other runs), the two of release 2.1 that ``make check-mutants``
proves harmless with scan mode at 0, and mutant 19 above. The mutant
``request_history[2]`` stuck at 0, a survivor of release 4.0, is not in the
draw, which moved with the link flush's RTL; in its place the bench catches
the new arming by the request flop inverted (mutant 6).

``make signoff`` took 42 min 42 s and ``make signoff-compact`` 70 min 34 s
side by side; both ended without error, with every own check and its bad
cases, the hand-off views and ``check-handoff`` (worst optimism +7.6 ps in
the block, +6.4 ps in the derivative; pessimism -75.1 ps, the margin on
``scan_en``), the supply openings, ``ir-feed`` (block 0.179% VDD and 0.178%
VSS, derivative 0.193% and 0.183%, both ends fed) and the test tops. ``make
check-skew`` gave 0.448 ns (slow) and 0.183 ns (fast) for the block and
0.455 ns and 0.184 ns for the derivative. The faster grade's bench time and
the derivative's are over the 40 s budget with the other runs on the
machine.

On that build ``make library-revision`` passed for all three configurations
(``runs/library_revision*.rst``; on the kit's cell revision the worst setup
at the slow corner is 0.285 ns less in the block and 0.152 ns less in the
derivative, every slack positive), and ``make handoff-manifest`` and
``-compact`` wrote ``runs/handoff_manifest.rst`` (29 views) and
``runs/handoff_manifest_compact.rst`` (48 views). The layout pictures in
``runs/`` come from the same build.

On ``b4b1fdf`` in the same build, ``signoff run --release`` of the block and
of the faster grade, side by side with 6 threads each, ended ``SIGNOFF
PASS`` (30 checks each). The derivative's release run at 117.96 MHz was not
made.

``.ci/run`` in a clean clone of ``ee4e9e0``, ``HOME`` empty and the system's
``PATH``, passed ``make test`` in 17 min 13 s beside both ``make`` runs.

Not done
--------

The derivative's release run at 117.96 MHz, the mutant draws ``--seed 2``
to ``4``, the density rules, the kit's extra
DRC rules and the stricter antenna deck were not run on release 4.1. The
margin of the ordering was measured on the block's layout only. No check
injects metastability.
