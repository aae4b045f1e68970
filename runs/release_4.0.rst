Release 4.0
===========

Release 4.0 mends three faults of the RTL that release 2.1's block and both
grades of the compact derivative share, and lays both out anew. Each fault
gave wrong data at the ports.

Short PN codes
--------------

The short I and Q generators were plain 15-bit Galois registers, period
32,767, where cdma2000 gives the pilot PN sequences 32,768 chips with one 0
inserted after the run of 14 zeros. After the inserted chip the generator ran
one chip ahead of the mobile. In the case of a mobile spread by the short I
code alone, with the inserted chip 127 chips into a segment, the strongest
path read an energy of 31,360 where the standard sequence gives 64,053.

The generators now step 0x2000 to the zero state and the zero state to
0x4000 (``rtl/each_codegen.sv``), so the zero state, which the Galois step
never reaches, names the inserted chip and every other state keeps its
meaning. The model and its tests follow; the tests compare a whole period and
every phase with the IS-95 recursion with the inserted zero, and each failed
on the old model. ``workload`` (attempt 0x12 holds the inserted I chip at
chip W + 26 of its segment) and ``workload_x100`` were written again, and
their detection reports and two frames change. ``clipping`` came out byte for
byte as before: its inserted Q chip falls in segment 6 of attempt 0x9A, and
the core reset ends that search in its fifth segment. The new case
``inserted_chip`` holds the inserted chip of each code in a searched
segment, a header and data, and loads the zero state as a window state. On
the old RTL it fails at attempt 0xB2's detection report (word 2
``00001dcd``, expected ``00001f77``).

Command words across a core reset
---------------------------------

The core side ended a flush with ``core_flush && !flush_request_seen &&
core_rst_n``, which also opened the side after a core reset. A core reset
that fell after the fabric side had zeroed and reopened, but before the core
side had seen the request fall, therefore let the old flush's end open the
core side, and the parser read words that the fabric side took after
reopening. With a configuration packet at that moment the next detection
report used a factor of 8 instead of the default 0x30.

The core side now takes the core reset through a two-flop synchronizer and
arms its release only on a flush request seen six ``clk_core`` edges or more
after that synchronizer saw the reset. The first form of the mend armed one
edge after it. The link check's core reset sweep failed it: a reset 0.5 ns
after a ``clk_fab`` edge two edges before a zeroing let the fabric side zero
before its synchronizer showed the reset's request, reopen for an edge and
take a word, while the core side still saw the old request and opened after
that flush (22 of 6,400 cases in a finer sweep). The request flop is now
cleared when a flush starts and, during a flush, only where the acknowledge
and the request are both seen, and the zeroing waits for four clear edges of
the request, so the two kinds of flush that the core side must tell apart
zero at most 30 ns and at least 80 ns after the pin fell; the core side
samples between them (specification, Link flush).

Fabric reset at a command transfer
----------------------------------

``rst_fab_n`` cleared the fabric reset synchronizer at once, so ``wr_take``
of the command FIFO fell at any phase of ``clk_fab`` and reached the pointer
flops and the word gates' enables, which that reset does not clear. With the
pointer flops 0.3 ns later than the gates, the core read a thirteenth word
after twelve were sent, the stale contents of slot 4. The core side had the
same form through ``core_open``.

A FIFO transfer is now recorded in one flop and moves the pointers at the
next edge, the free slot is written wherever the writer's valid is 1 whether
or not the word is taken, and both sides open and close at their own clock
edges; ``cmd_ready`` and ``rpt_valid`` still fall at once with ``rst_fab_n``,
gated at the ports. The first form wrote the free slot at every edge with
room, which kept one word of each FIFO clocked: the first layout's workload
power was 15.873 mW against the goal of 15.5 mW, 0.454 mW of it in the word
gates. The interface now says that ``cmd_valid``, ``cmd_data`` and
``rpt_ready`` change only at ``clk_fab`` edges.

Checks
------

``make check-link`` adds two sweeps: 480 core resets from four ``clk_fab``
edges before to eight after a reopening, and fabric resets 0.2 ns before an
edge at every ``clk_core`` phase in 0.1 ns steps, on the RTL and on a copy
whose transfer reaches the pointers 0.3 ns late. Release 3.2's link, taken
from ``fccf504``, fails both (275 faults in the first sweep; with the skew its
FIFO hands out a word that the port did not take). ``make
check-discard-count`` adds a core reset just after a status header is taken
as the link reopens, which release 3.2's link fails with a count of 1.
``tests/link_ports_tb.sv`` judges core resets at the reopening at the ports
alone; it runs as ``make check-link-ports`` and as an extra bench of the
sign-off's mutant check, where it catches the two drawn mutants of the core
side's reset synchronizer and arming that no case of the bench reaches.

Layouts and sign-off
--------------------

The block is laid out by ``make`` with ``flow/settings.tcl`` on release
2.0's outline, pins and supply pins, and the derivative with its own
settings on release 3.0's outline. The first layouts met timing, but the
derivative's sign-off read 1.004 ns at the input of the ``scan_en`` tree's
root, against the limit of 1.0 ns: the root sits at the centre of its flops,
1,484 um from the pin. The layout's ECO stage now puts a repeater midway on
that wire in both layouts.

The sign-off runs with ``--record`` on the layouts of ``8c11e96``, the three
side by side:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Static IR drop
   * - ``revelstoke_each``
     - ``SIGNOFF PASS``, 29 checks
     - +0.940 at 8.477
     - +0.030
     - 15.200
     - 0.053%
   * - ``revelstoke_each_compact``
     - ``SIGNOFF PASS``, 29 checks
     - +0.984 at 8.477
     - +0.088
     - 15.260
     - 0.070%
   * - ``revelstoke_each_compact_x100``
     - ``SIGNOFF PASS``, 29 checks
     - +0.645 at 8.138
     - +0.088
     - 15.400
     - 0.071%

Against release 2.1's block (+1.010 ns, +0.081 ns, 15.092 mW) the block's
power is 0.108 mW higher; its workload now runs with the link's new flops and
a tree built by the present flow.

Clean build
-----------

``1720e03`` was cloned into a new folder with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - synthesis, layout and GDS; ``SIGNOFF PASS``, 30 checks (record
       included); every own check with its bad cases (``check-link`` and
       ``check-link-ports`` with release 3.2's link); the hand-off views,
       their readback and pin comparison (worst optimism +9.6 ps, pessimism
       -75.1 ps, the margin on ``scan_en``); the supply openings; ``ir-feed``
       (0.185% VDD, 0.176% VSS, both ends); the test top
     - 53 min 7 s
   * - ``make signoff-compact``
     - ``SIGNOFF PASS`` at 117.96 MHz (30 checks) with every own check and
       the hand-off checks; ``SIGNOFF PASS`` at 122.88 MHz (30 checks), then
       ``check-link`` failed in its skewed run with one word handed out twice
       at a core reset 0.08 ns before a ``clk_core`` edge. The parser is
       held in reset at such a handshake; the check was mended in
       ``dd75fd8``, and ``check-link``, ``check-link-ports``,
       ``check-skew``, ``check-final``, the hand-off, ``check-handoff``,
       ``check-supply-strips``, ``ir-feed`` and ``testtop`` of the faster
       grade were then run on that build and passed, ``ir-feed-x100`` at 0.202%
       VDD and 0.185% VSS
     - stopped at 72 min
   * - ``.ci/run`` in a second clone, ``HOME`` empty, the system's ``PATH``
     - ``make test`` passed
     - 25 min 21 s
   * - ``signoff run signoff/revelstoke_each.toml --release``
     - ``SIGNOFF FAIL``: 29 checks passed; the mutant check caught 25 of 30
       without the extra bench, which a release does not count
     - 24 min 53 s
   * - ``make library-revision``
     - failed: the platform revision gave +0.960 ns of setup, the sign-off
       +0.940 ns
     - 

``make check-skew`` gave 0.368 ns (slow) and 0.158 ns (fast) for the block
and 0.420 ns and 0.170 ns for the derivative. The sign-off's bench note gave
45 s and 43 to 52 s for the runs together, over the 40 s budget, beside the
other runs.

Second clean build
------------------

A clean clone of ``987eea7`` with an empty build folder, ``make signoff``
and ``make signoff-compact`` side by side (4 layout threads each, beside a
sign-off mutant run), both ended without error: ``SIGNOFF PASS`` (30
checks) for each of the three configurations, every own check, the hand-off
checks, ``ir-feed`` and the test tops. On that build:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make library-revision``, ``-compact`` and the faster grade's
     - passed each; the platform sessions reproduce the sign-off within 3 ps,
       no slack negative on the kit's revision (``runs/library_revision*.rst``)
   * - ``make handoff-manifest``, ``-compact``
     - ``runs/handoff_manifest.rst`` (29 views), ``runs/handoff_manifest_compact.rst``
       (48 views); the checkout's only local changes were the regenerated
       test-top pictures and library revision tables, which no view reads
   * - ``signoff run --release``, the derivative at 117.96 MHz
     - ``SIGNOFF PASS``, 30 checks, mutants 26 of 30 by the bench alone
   * - ``signoff run --release``, the block and the faster grade
     - ``SIGNOFF FAIL``, 29 checks passed; mutants 25 of 30: the proof that
       a lost reset of ``u_cmd.handed_over`` (mutant 7) changes no output was
       undecided within its time-out, with four runs on the machine
   * - ``signoff run --only lock,design,bench,mutants`` on the block, in the
       working checkout
     - mutant 7 proved equivalent; 26 of 30 by the bench alone, 27 with the
       extra bench, 17 and 18 of 20 in control

The sign-off configurations at ``5234443`` double every time-out
(``patience = 2``). On that commit, in the same build, ``signoff run
--release`` of the block and of the faster grade, side by side with 6 threads
each, ended ``SIGNOFF PASS`` (30 checks each; mutant check 837 s and 845 s).

Not done
--------

On ``1720e03`` the derivative's release run also failed on the mutant check
alone; on ``987eea7`` it passed (above). The mutant draws ``--seed 2`` to ``4`` were not run. The density rules,
the kit's extra DRC rules and the stricter antenna deck were not run on the
new GDS.
