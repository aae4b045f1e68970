Bench processor time
====================

The nine bench runs of the sign-off command took 30.3 to 35.8 s of processor
time together on ``2fe7c04``, against the 40 s that the command asks for.
With the bench changes below on the same commit they take 18.6 to 20.8 s.
Both figures come from three ``signoff run ... --only lock,design,bench``
runs each, taken in turn on two cores while the machine carried a load of
about 20. At a load of about 5 the same pair of runs gave 28.1 and 17.7 s.
Every run still ends ``BENCH PASS`` with the same reports, symbols and
figures.

.. list-table:: Sign-off checks after the change
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 9 of 9 runs pass, ``bench_cycles`` 136,821, window 14,924 cycles
   * - coverage
     - 100% of lines, 595 of 596 branches (the ``else`` in
       ``each_finger.sv`` line 264 is uncovered, as before)
   * - mutants
     - 27 of 30 and 18 of 20, the same five survivors as before
   * - gatesim, synthesized netlist
     - 9 of 9 runs pass from three random starts and from all ones

Where the time went
-------------------

Callgrind counted the instructions of the bench binary that the sign-off
command built, run with the same arguments. Two counts of ``stalls_even`` on
a loaded machine differed by 258 instructions in 4.05 billion. The simulator
does a fixed amount of work at every time step, whether or not anything
changes. It evaluates all 196 triggers of the active region four times, 171
of them the rising edges of the gated clocks behind the kit's clock-gate
cells, and walks the guards of the active region twice and of the NBA region
once. The bench's own work is small.

.. list-table:: Instructions by function group, all nine runs
   :header-rows: 1

   * - Function group
     - Before
     - After
   * - active region (clock-gate latches, gated clocks, flops on them)
     - 37.9%
     - 41.7%
   * - trigger evaluation
     - 26.9%
     - 25.3%
   * - NBA region
     - 22.4%
     - 23.7%
   * - memory allocation
     - 4.3%
     - 0.5%
   * - coroutines and delays
     - 2.7%
     - 2.7%
   * - scheduler loop
     - 2.7%
     - 2.5%
   * - assertions and sampling
     - 2.3%
     - 2.8%
   * - other
     - 0.8%
     - 0.7%
   * - total, billion instructions
     - 128.7
     - 82.0

Each core cycle had 3.74 time steps, one for each edge of both clocks and a
few for the bench's input changes. A profiling build that counted processor
cycles by the kind of step gave this split for ``stalls_even``:

.. list-table:: Time steps of ``stalls_even`` before the change
   :header-rows: 1

   * - Step
     - Steps
     - Share of processor cycles
   * - ``clk_core`` rises
     - 73,090
     - 36.4%
   * - ``clk_core`` falls
     - 73,060
     - 19.8%
   * - ``clk_fab`` rises
     - 61,950
     - 24.6%
   * - ``clk_fab`` falls
     - 61,951
     - 18.3%
   * - bench input changes
     - 2,972
     - 0.8%

The falling edges cost 38% of the time, although no register and no SRAM
acts on them.

The bench's ``always @(posedge clk_fab)`` block built and freed four queues
at every edge. They were the locals of the report text function, which took
its queue as an argument. ``take_symbol`` did the same with its state array
at every ``clk_core`` edge.

The SRAM models are not a cost of their own. With a plain memory model of
the same behaviour in their place, ``stalls_even`` took the same count to
within 0.001%.

Changes
-------

Both clocks now come from one process. The rising edges are where they were,
``clk_core`` from 4.239 ns every 8.478 ns and ``clk_fab`` from 6.3 ns every
10 ns. A falling edge of ``clk_core`` is moved onto a rising edge of
``clk_fab``, and one of ``clk_fab`` onto an edge of ``clk_core``, where such
an edge lies at least 1 ns inside the cycle. Otherwise it stays in the middle
of the cycle. This cut the steps from 3.74 to 2.24 per core cycle in every
run (``reset_fab`` from 3.90 to 2.41). The flops and SRAMs take rising
edges, and a clock-gate latch hands on at a rising edge the enable it had
just before that edge, so where the clock fell makes no difference to them.
The bench samples at falling edges only signals that move on rising edges.

The report text is now read from ``report_words`` in place, and the next
symbol state is a module variable. Memory allocation fell from 4.3% to 0.5%
of the instructions.

To show that the design sees the same inputs, a build outside the repository
bound a monitor to the ports of ``revelstoke_each`` and printed every port at
each rising edge of either clock. The 2.68 million lines of the nine runs
were identical before and after. One reset edge moved in every run. The
functional release of ``rst_core_n`` came 0.3 ns earlier (141.582 ns instead
of 141.882 ns), because the ``clk_fab`` falling edge that the bench used to
step past now lies at 139.887 ns. It still lies between the same rising
edges of both clocks.

The bench still fails on a bad case. With one symbol and one report word of
``stalls_even`` changed in a copy of the case, the runs stopped with
``BENCH FAIL symbol 1 is 3d first 0 header 1 last 0, expected frame 0 3e
first 0 header 1 last 0`` and ``BENCH FAIL report opcode 1 tag 20 word 2 is
00001661, expected 00001662``, the latter after the received and expected
words.

Before and after
----------------

Processor time is the median of the three loaded sign-off runs each, as the
run logs give it.

.. list-table:: Bench runs, before and after
   :header-rows: 1

   * - Run
     - Time before (s)
     - Time after (s)
     - Instructions before (billion)
     - Instructions after (billion)
   * - ``workload``
     - 3.35
     - 1.82
     - 12.32
     - 7.86
   * - ``stalls_even``
     - 1.55
     - 0.89
     - 6.40
     - 4.05
   * - ``stalls_odd``
     - 1.64
     - 1.03
     - 6.42
     - 4.07
   * - ``lanes``
     - 6.52
     - 3.74
     - 24.56
     - 15.58
   * - ``reset_core``
     - 3.99
     - 2.44
     - 15.10
     - 9.60
   * - ``reset_fab``
     - 2.75
     - 1.55
     - 10.07
     - 6.48
   * - ``errors``
     - 2.83
     - 1.38
     - 10.29
     - 6.50
   * - ``overrun``
     - 4.74
     - 2.79
     - 18.80
     - 12.17
   * - ``config``
     - 6.50
     - 4.15
     - 24.73
     - 15.72
   * - all nine
     - 30.3 to 35.8
     - 18.6 to 20.8
     - 128.7
     - 82.0

What remains
------------

The remaining cost is the simulator's fixed work per step. With the rising
edges fixed, the steps can go no lower than 1.85 per core cycle. The bench
still changes its sample inputs 1.7 ns after a ``clk_core`` rising edge,
which adds about 2% of the steps.

The model of the kit's clock-gate cell that the sign-off command supplies
codes its latch as a chain of conditions. A plain latch of the same function
(``if (!CLK) statet = GATE | SCE``) took 25% fewer instructions on
``stalls_even`` in a build outside the repository. The configuration's own
simulation models are only for delay lines, oscillators and own cells, so
this was not used. No RTL change was made.

Not run: the simulation of the final netlist and the power check, which need
the layout. The ``gatesim`` check stopped at the missing
``build/layout/final.def`` after the synthesized netlist had passed. The
clocks toggle as often as before, so the workload's activity counts should
not change, but this was not checked.
