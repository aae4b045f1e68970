Power of the two compact grades
===============================

The compact derivative has two grades on one layout. The 117.96 MHz grade
(``revelstoke_each_compact``, 8.477 ns, 96 core cycles a chip) is release
3.0. The 122.88 MHz grade (``revelstoke_each_compact_x100``, 8.138 ns, 100
core cycles a chip) signs off power on ``test=workload_x100``, the frames of
``workload`` with a sample instant every 50 core cycles instead of 48, so
both grades are weighed over the same air time. On release 3.0's layout the
faster grade draws 15.409 mW against 15.260 mW, 0.149 mW or 0.98% more. This
record estimates that rise from the analysis of the slower grade, then
splits the measured rise by unit, kind and clock-tree position.

Runs
----

Every figure comes from one of these runs. Each analysis simulates the
configuration's own power workload (``[power] workload``, else
``test=workload``) at the core period of the grade's period file.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off run
     - Power (mW)
     - Analysis
     - Tables
   * - 117.96 MHz, release 3.0
     - ``build/signoff/revelstoke_each_compact``
     - 15.260
     - ``make CONFIG_NAME=revelstoke_each_compact power-analysis``
     - ``build/compact/power``
   * - 122.88 MHz, power check on release 3.0's layout
     - ``build/signoff/x100_r30p``
     - 15.409
     - ``make CONFIG_NAME=revelstoke_each_compact_x100 power-analysis POWER_RUN=build/signoff/x100_r30p``
     - ``build/compact/power_x100``
   * - 122.88 MHz, full sign-off
     - ``build/signoff/revelstoke_each_compact_x100``
     - 15.409
     - ``make CONFIG_NAME=revelstoke_each_compact_x100 power-analysis``
     - ``build/compact/power_x100``

The routed netlist of ``x100_r30p`` is byte for byte that of release 3.0's
run. The full sign-off of the faster grade passed, with the same netlist,
activity and instance power as ``x100_r30p``, and its analysis writes the
same ``tables.rst``, ``registers.tsv`` and ``figures.json``. The
sign-off's workload run counted 144,521 ``clk_core`` cycles at 8.138 ns
(1,176,118 ns), and the analysis's RTL run of ``workload_x100`` took the
same count. The analysis printed::

    power watch: 342 register groups over 587 rtl signals, build/compact/power_x100/power_watch.sv, workload +test=workload_x100 (signoff/revelstoke_each_compact_x100.toml)
    power analysis: 15.409 mW in 11 units, 179 clock gates (layout and rtl enables at most 32 cycles apart), 246 registers behind no gate, tables in build/compact/power_x100/tables.rst

On the slower grade the analysis gives release 3.0's ``tables.rst``,
``registers.tsv``, ``figures.json`` and RTL log byte for byte, and so it does
for release 2.1 (``make power-analysis`` on
``build/signoff/revelstoke_each``). The 34 figures under Power by unit in
``runs/release_3.0.rst`` are those of the two tables.

Estimate
--------

Energy that is spent once per unit of work is the same at both grades,
because the work and its air time are the same. This covers the gated
branches and the registers behind them, the logic and the SRAM accesses.
Energy that is spent in every ``clk_core`` cycle rises with the clock, by
8.477 / 8.138 - 1 = 4.17%. The 117.96 MHz analysis gives these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Table of ``build/compact/power``
     - Power (mW)
     - Rise (mW)
   * - 190 ``clk_core`` buffers above every gate
     - ``clk_core`` tree wire and power
     - 1.869
     - 0.078
   * - 169 ``clk_core`` clock gates, less 0.087 mW of their GCLK nets
     - ``clk_core`` tree wire and power, ``figures.json``
     - 0.352
     - 0.015
   * - SRAM clocks in the cycles without an access
     - Estimated savings
     - 0.145
     - 0.006
   * - 196 ``clk_core`` registers behind no gate
     - ``registers.tsv``
     - 0.915
     - 0.038
   * - total
     -
     - 3.280
     - 0.137

The estimate is 15.260 + 0.137 = 15.397 mW. The shared row of the unit table
is a poorer base for the tree. Its 1.519 mW holds 1.442 mW of running
``clk_core`` buffers, 0.017 mW of gated ones and 0.060 mW of ``clk_fab``
buffers, whose 10 ns clock is the same at both grades. A further 0.427 mW of
running ``clk_core`` buffers stands in the units' own rows. The shared row,
all ``clk_core`` gate cells and the SRAM idle clock come to 2.102 mW, which
would give 0.088 mW and 15.348 mW, with the registers behind no gate left
out.

Measured
--------

Power by unit and by kind from the two analyses, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 117.96 MHz
     - 122.88 MHz
     - Difference
   * - lanes
     - 6.980
     - 6.994
     - +0.014
   * - broadcast and code generator
     - 1.124
     - 1.126
     - +0.002
   * - searcher
     - 0.642
     - 0.658
     - +0.016
   * - energy and peak search
     - 0.356
     - 0.364
     - +0.008
   * - grid ports and SRAMs
     - 0.435
     - 0.440
     - +0.005
   * - chip-buffer ports and SRAMs
     - 2.971
     - 2.981
     - +0.010
   * - capture
     - 0.074
     - 0.075
     - +0.001
   * - finger engine
     - 0.377
     - 0.389
     - +0.012
   * - link, command and resets
     - 0.768
     - 0.787
     - +0.019
   * - spare cells
     - 0.015
     - 0.015
     - 0.000
   * - clock tree shared above the gates
     - 1.519
     - 1.579
     - +0.060
   * - **total**
     - **15.260**
     - **15.409**
     - **+0.149**

.. list-table::
   :header-rows: 1

   * - Kind
     - 117.96 MHz
     - 122.88 MHz
     - Difference
   * - clock tree buffers
     - 3.181
     - 3.260
     - +0.079
   * - clock gates
     - 0.454
     - 0.466
     - +0.012
   * - flops
     - 6.620
     - 6.667
     - +0.047
   * - logic
     - 2.156
     - 2.158
     - +0.002
   * - SRAMs
     - 2.849
     - 2.858
     - +0.009

Estimate against measurement
----------------------------

The measured rise is 0.012 mW above the estimate. The next table splits the
sign-off's instance power of the two runs by each cell's place in the
analysis's clock tree, in mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - 117.96 MHz
     - 122.88 MHz
     - Estimated rise
     - Measured rise
   * - ``clk_core`` buffers above every gate
     - 1.8695
     - 1.9476
     - 0.0779
     - 0.0781
   * - ``clk_core`` clock gates
     - 0.4388
     - 0.4513
     - 0.0146
     - 0.0125
   * - ``clk_core`` registers and latches behind no gate
     - 0.9153
     - 0.9524
     - 0.0381
     - 0.0371
   * - SRAMs
     - 2.8490
     - 2.8580
     - 0.0060
     - 0.0090
   * - ``clk_core`` registers behind a gate
     - 5.5222
     - 5.5316
     - 0
     - 0.0094
   * - ``clk_core`` buffers below a gate
     - 1.1549
     - 1.1557
     - 0
     - 0.0009
   * - logic
     - 2.1561
     - 2.1577
     - 0
     - 0.0016
   * - ``clk_fab`` tree, gates and registers
     - 0.3545
     - 0.3544
     - 0
     - 0.0000
   * - total
     - 15.2601
     - 15.4087
     - 0.1367
     - 0.1486

The clock-rate parts behave as estimated. The running buffers rise by
4.18%, the ratio of the clocks as simulated, because the 117.96 MHz bench
rounds its half period to 4,239 ps and runs at 8.478 ns. The registers
behind no gate rise by 4.05%, since their few data transitions do not rise.
The gate cells rise by 2.85%. Part of a gate's internal power follows its
GCLK transitions, which rise by 0.07% only, so about 0.30 mW of the
0.439 mW follows the clock.

No gated branch opens for a number of cycles that is set per sample instant.
The RTL counts the same enabled cycles at both grades for every gate but
six, so the enabled fractions fall by the clock ratio:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enabled cycles, both grades
     - Enabled at 117.96 MHz (%)
     - Enabled at 122.88 MHz (%)
   * - ``u_lane[*].u_lane.u_acc_gate``
     - 1,336,320
     - 53.48
     - 51.37
   * - ``u_lane[*].u_lane.u_input_gate``
     - 1,336,410
     - 53.49
     - 51.38
   * - ``u_search_code.u_state_gate``
     - 74,245
     - 53.49
     - 51.38
   * - ``u_lane[*].u_lane.u_dump_gate``
     - 99,180
     - 3.97
     - 3.82
   * - ``u_search.u_window_gate``
     - 74,285
     - 53.51
     - 51.40
   * - ``u_search.g_select[*].u_root_gate``
     - 76,560
     - 27.58
     - 26.49
   * - ``u_port0.g_entry[*].u_gate``
     - 19,210
     - 6.92
     - 6.65

A segment runs 14,926 cycles at both grades, and every SRAM access count is
the same (20,218 enabled cycles on each chip-buffer SRAM, 6,144 and 4,096 on
the grid SRAMs). Of the six gates, five in the finger engine and the parser
differ by one or two cycles. ``u_capture.u_sample_gate`` counts 2,868
enabled cycles at 117.96 MHz and 2,833 at 122.88 MHz in the RTL, against
2,864 and 2,865 in the sign-off's activity. This gap sets the 32 cycles in
the analysis's printout, and its cause was not found. The sign-off's power
does not use the RTL counts.

The finger engine's ``finger_busy`` is high for 2,142 to 2,146 cycles an
attempt instead of 1,438 to 1,442, which is longer in time as well
(17.4 against 12.2 us). Its gates still open for the same cycles, and its
rise of 0.012 mW is the clock of its running buffers, gates and ungated
registers. Why the busy span grows was not found.

The cells that work alone drives add about 0.014 mW, from two causes:

* The sign-off's window is 804 ns (0.068%) shorter at 122.88 MHz
  (1,176,118 against 1,176,922 ns). About 1,971 cycles of resets and drain
  are counted in core cycles, and the slower bench's 8.478 ns lengthens its
  instants by 0.011%. The same work in a shorter window raises every
  work-bound figure by 0.068%, which is about 0.008 mW over the gated
  registers, the buffers below the gates, the logic and the SRAM accesses.
  The pin rates of the registers behind a gate rise by 0.07% to 0.08%.
* The internal power of the registers behind a gate rises by 9.0 uW, of
  which their pin rates explain 3.6 uW. Their D pins carry two equal energy tables in the Liberty file,
  one under ``!CLK`` and one without a condition. At 20 fJ a transition,
  weighing the first by the share of time CLK is low and the second by one
  half gives a rise of 5.6 uW, against 0.4 uW with no weighting. The GCLK
  of the lane and window gates is high for 25.7% of the time instead of
  26.7%, so the ``!CLK`` term weighs more. This agrees with the remaining
  5.4 uW, but it was inferred from that agreement and not from the power
  tool's source.

Of the measured 0.149 mW, 0.134 mW follows the clock rate against the
estimated 0.137 mW, because the gate cells and the registers behind no gate
rise 0.002 and 0.001 mW less than estimated. About 0.008 mW comes from the
shorter window and about 0.005 mW from the weighting of the D-pin energy.
The SRAMs' 0.009 mW is 0.007 mW of idle clock and 0.002 mW of accesses over
the shorter window. The idle clock rises by more than the clock ratio,
because the accesses per second stay the same.
