Review cases and the sign-off after them
========================================

A second review of the plan worked five cases through it. Each was first run
as a directed test or check on the frozen RTL, then fixed where it failed.

.. list-table::
   :header-rows: 1

   * - Case
     - On the frozen RTL
     - Fix
     - After
   * - chip time 2^31 past F or D (R11)
     - ``make check-chip-time``: attempt 81 expired, attempt 83 busy
     - F and D tests retire once C has passed them by 1,024 and 960 chips
     - detection and whole frame for both
   * - noise mean over mixed S (R12)
     - model test of the example: T = 30,248 for S = 1 after S = 8, and four
       noise offsets reported in the reverse order
     - N per segment in 25.7 format, T = (N x S x F) >> 11
     - T = 4,000 and the path reported in both orders
   * - asynchronous flush (R13)
     - bench ``reset_core``: ``cmd_ready``, ``rpt_valid`` or ``rpt_data``
       changed off a ``clk_fab`` edge; ``make check-link``: 2,570 core,
       985 fabric and 1,354 pointer faults in 1,000 resets
     - four-phase flush handshake, each side flushed under its own clock
     - no fault; the link reopened at most 12 ``clk_fab`` edges after a
       reset
   * - attempts waiting for the finger engine (R14)
     - RTL lost nothing, but the model expired an attempt that the RTL had
       kept in its hand-off slot (bench ``overrun``: unexpected report,
       opcode 1 tag 76)
     - the model gains the hand-off slot, the specification lists every
       waiting place
     - bit-exact
   * - time load within a word (R15)
     - ``make check-chip-time``: no report, and one of 3,049 sample instants
       dropped
     - load at the next word boundary, time-loaded report with the chip time
       it replaced
     - report checked in the bench run ``errors``

The RTL changes are in ``each_capture``, ``each_search`` and ``each_finger``
(R11, R15), ``each_peak`` (R12), ``each_link``, ``each_link_flush``,
``each_async_fifo``, ``each_cmd_parser`` and ``each_cmd_report`` (R13, R15).
Synthesis went from 31,726 to 31,389 cells, because the serial divider and
multiplier of the peak unit are smaller than the two parallel threshold
products they replaced.

First sign-off
--------------

The first whole sign-off of the merged fixes, at ``1a49f6e``, failed
``electrical`` on the slow-corner slew limit::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst
      u_finger.g_antenna[1].u_fetch.g_cache[3].u_gate.u_cell/GATE 3.529 ns (at most 2.507)

The clock gate of a finger cache word sat next to its enable driver (a
``nor3_1``) after placement, with its 32 registers 1.1 to 1.4 mm east. The
tree builder moved the gate among its registers, which left the ``nor3_1``
driving 1.25 mm of wire, and no repair after the tree looked at slew. The
``cts`` stage now runs ``repair_design`` after the tree and before timing
repair. That run was stopped once ``electrical`` had failed, so its other
figures were not recorded. The next run, at ``b45969c``, passed
``electrical`` (setup +0.922 ns, hold +0.096 ns).

It failed only ``record``, on the wire length (2.4154e+06 against
2.4728e+06 um) and the count of excepted endpoints. Its die had shrunk to
2,475,700 um2, because the floorplan still sized the outline from the
synthesized area, which the smaller peak unit had reduced. The outline was
fixed at RTL freeze, so the floorplan now takes 3,039.84 x 763.56 um from its
settings, and the floorplan check fails any other core size.

Sign-off of the fixed outline
-----------------------------

``make signoff`` then ran from a fresh clone of ``227d37e`` with an empty
build folder, in 25 min 15 s, and ended with every check passing::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS revelstoke_each: 30 passed; not applicable: frozen, rebuilt, levels, faults

The scan-shift, reset, chip-time, link-flush, skew and floorplan checks then
passed, each after failing its faulty copy, and the hand-off views were
written. CI from another fresh clone of the same commit, with an empty
``HOME``, passed in 15 min 21 s while that run was busy on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1de8109``
     - ``227d37e``
   * - setup slack, func, slow / typical / fast (ns)
     - +0.906 / +3.105 / +3.714
     - +0.867 / +3.101 / +3.678
   * - hold slack, func, fast (ns)
     - +0.099
     - +0.112
   * - hold slack, shift, fast (ns)
     - +0.099
     - +0.080
   * - ``clk_core`` skew, slow / fast (ns, ``make check-skew``)
     - 0.345 / 0.159
     - 0.423 / 0.173
   * - clock skew between related registers, port skew (ns)
     - 0.244, 0.141
     - 0.257, 0.129
   * - static IR drop
     - 0.069%
     - 0.067%
   * - power on the workload (mW)
     - 17.84
     - 18.11
   * - synthesized cells, logic cells, flops
     - 31,726, 30,660, 8,114
     - 31,389, 30,295, 8,094
   * - cell area, utilization
     - 824,298 um2, 55.3%
     - 822,469 um2, 55.2%
   * - wire length (um)
     - 2,472,820
     - 2,442,189
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 100%, 99.8%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench processor time (s)
     - 34.9
     - 46.9

A release run (``make gds``, then ``signoff run --release``) on a fresh
clone of ``d290e56``, whose later commits change only documents and the make
include of the chip-time check, also ended ``SIGNOFF PASS`` with 30 checks
passing, and ``make check-chip-time`` passed after it.

The reset_fab case then gained a time load that a fabric reset overtakes
before its word boundary (the model now keeps such a load, as the RTL does).
``make signoff`` from a fresh clone of ``7fda842`` took 25 min 57 s, ended
``SIGNOFF PASS`` with figures identical to those of ``227d37e``, and every
own check passed after it.

The stricter antenna deck (the kit's antenna deck with diodes reached only
through upper metal no longer counted, run from a temporary copy) found no
marker in 21 minutes on the GDS of ``d290e56``, whose layout is the one
above.

The kit's extra DRC rules, which the configuration leaves out at this size,
ran once on the same GDS through a copy of the configuration with
``extra_rules = true`` and ``--only drc``, and found nothing, in 73 min::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 4393 s

The bench's processor time rose with the new stimulus (the waiting chain in
``overrun``, the alternating segment counts in ``config``, the reset with a
full ring in ``reset_core``) and is above the 40 s that the sign-off command
asks for; on a quiet machine the same runs took 33 s. The density rules
were not run on this layout.
