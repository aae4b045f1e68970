Power analysis of release 1.2
=============================

The block draws 18.273 mW on the workload in the power check of release
1.2's sign-off (commit ``280617b``, run ``test=workload``, mode ``func``,
typical corner ``typ_1p20V_25C``). The sign-off splits it into 5.212 mW of
clock, 8.036 mW of sequential cells, 2.183 mW of logic and 2.842 mW in the
four SRAMs. This record splits the same figure by unit, clock gate, clock
tree level and SRAM access, and ranks the changes that would lower it. Every
figure below comes from that sign-off run and from one workload run of the
testbench on the RTL of the same commit. Nothing was changed in the design.

Method
------

``make power-analysis`` (``tools/power.mk``) runs
``scripts/power_analysis.py`` in two steps around one run of the testbench.
The first step reads the routed netlist and writes a monitor
(``power_watch.sv``) that is bound into ``revelstoke_each``. The testbench
then runs ``workload`` on the RTL with the monitor, which counts at every
falling clock edge whether each clock gate's enable is high and whether any
register behind it has changed since the last edge, and counts the SRAM
accesses of each kind. The second step reads the monitor's counts from the
log, and from the sign-off run the power of every instance
(``power/instances.tsv``), the activity of every pin of the routed netlist on
the same workload (``activity/activity.tcl``), the Liberty files that the
power check read and ``report.json``, and the routed DEF for the wire length
of the clock nets. For this record it was run on the sign-off folder of release 1.2's
clean-clone run, from a checkout whose RTL and testbench are release 1.2's
(``8afc294``)::

    make power-analysis POWER_RUN=<release build>/signoff/revelstoke_each POWER_REGISTERS=runs/power_registers.tsv

It read that folder's ``layout/final.v`` and ``layout/final.def`` and took
12 s, the RTL build included. The routed netlist of the release's ECO
(``build/eco/final.v``), which lacks the five antenna diodes, gives the same
tables. The script stops on a missing input, on a line it cannot read, on a
cell of the netlist that the power table lacks, and when the units do not add
up to the sign-off's total. The script printed::

    power watch: 356 register groups over 585 rtl signals, build/power/power_watch.sv
    power analysis: 18.273 mW in 10 units, 172 clock gates (layout and rtl enables at most 4 cycles apart), 398 registers behind no gate, tables in build/power/tables.rst

The RTL run passed the testbench's checks (``BENCH PASS``) in 138,820
``clk_core`` cycles, the count of the sign-off's own workload run
(1,176,922 ns at 117.95 MHz). The enable fraction of every gate from the RTL
run lies within 4 cycles of the ratio of GCLK to CLK transitions in the
sign-off's activity, so the two runs clock the same cycles.

Flops, clock gates and SRAMs carry their RTL hierarchy in their names and
take their unit from it. The broadcast root and chip select (``u_search``
registers ``bcast_*``, ``half`` and those in ``g_select``, and
``u_window_gate``) go with the code generator, the rest of ``u_search`` is the
searcher, and the reset synchronizers and the scan lockup latch go with the
link and command unit. Every other cell takes its unit by connectivity. The
script follows each output forward through logic to the first flops, clock
gate enables, SRAM pins or output ports, and gives the cell the unit that most
of them belong to. A clock buffer takes the unit of every sink below it, gated
ones included, or goes to the shared row when its sinks span units.

Power by unit
-------------

.. list-table:: Power by unit and kind (mW)
   :header-rows: 1

   * - Unit
     - Clock tree buffers
     - Clock gates
     - Flops
     - Logic
     - SRAMs
     - Total
   * - lanes
     - 1.753
     - 0.283
     - 4.729
     - 1.827
     - 
     - 8.592
   * - broadcast and code generator
     - 0.407
     - 0.019
     - 0.881
     - 0.129
     - 
     - 1.437
   * - searcher
     - 0.080
     - 0.023
     - 0.460
     - 0.025
     - 
     - 0.588
   * - energy and peak search
     - 0.047
     - 0.027
     - 0.229
     - 0.039
     - 
     - 0.342
   * - grid ports and SRAMs
     - 0.077
     - 
     - 0.305
     - 0.008
     - 0.390
     - 0.780
   * - chip-buffer ports and SRAMs
     - 0.091
     - 0.014
     - 0.344
     - 0.120
     - 2.452
     - 3.021
   * - capture
     - 0.041
     - 0.011
     - 0.175
     - 0.011
     - 
     - 0.237
   * - finger engine
     - 0.141
     - 0.069
     - 0.304
     - 0.020
     - 
     - 0.535
   * - link, command and resets
     - 0.444
     - 0.068
     - 0.609
     - 0.003
     - 
     - 1.124
   * - clock tree shared above the gates
     - 1.616
     - 
     - 
     - 
     - 
     - 1.616
   * - total
     - 4.698
     - 0.514
     - 8.036
     - 2.183
     - 2.842
     - 18.273

The lanes take 8.59 mW, 47% of the block. The clock columns add up to the
sign-off's clock figure (4.698 + 0.514 = 5.212 mW), and flops, logic and SRAMs
to its other three. Of the 8.036 mW in flops, 6.236 mW is in the 7,727 flops
behind a gate, 1.615 mW in the 348 ``clk_core`` flops and 0.185 mW in the 50
``clk_fab`` flops behind none. The shared row is the running trunk of
``clk_core``, 83 buffers whose sinks span units.

Clock gates
-----------

The layout has 172 clock gates (``sg13g2_slgcp_1``), 162 on ``clk_core`` and
10 on ``clk_fab``. The table groups gates with the same RTL name. Registers
are the flops in the gate's subtree, the enable is the gate's GCLK
transitions over its CLK transitions in the sign-off's activity, and the
change column gives the share of enabled cycles in which at least one of
those registers changed value in the RTL run. The power column holds the
gate, the buffers below it and its registers. Every gate's figures are in
``runs/power_registers.tsv``, which the script writes.

.. list-table:: Clock gates on the workload
   :header-rows: 1

   * - Gates
     - Count
     - Level
     - Buffers below
     - Registers
     - Enabled (%)
     - Enabled cycles with a change (%)
     - Gates, buffers and registers (mW)
   * - ``u_lane[*].u_lane.u_input_gate``
     - 18
     - 6-7
     - 87
     - 378
     - 99.90
     - 53.6
     - 3.442
   * - ``u_lane[*].u_lane.u_acc_gate``
     - 18
     - 7
     - 115
     - 648
     - 53.48
     - 100.0
     - 2.885
   * - ``u_search.u_window_gate``
     - 1
     - 5
     - 15
     - 54
     - 99.90
     - 53.6
     - 0.558
   * - ``u_search_code.u_state_gate``
     - 1
     - 6
     - 15
     - 72
     - 53.49
     - 100.0
     - 0.406
   * - ``u_lane[*].u_lane.u_dump_gate``
     - 18
     - 7
     - 111
     - 648
     - 3.97
     - 55.3
     - 0.327
   * - ``u_search.g_select[*].u_root_gate``
     - 2
     - 7
     - 15
     - 64
     - 27.58
     - 100.0
     - 0.221
   * - ``u_port1.g_entry[*].u_gate``
     - 2
     - 6
     - 26
     - 128
     - 6.92
     - 100.0
     - 0.141
   * - ``u_port0.g_entry[*].u_gate``
     - 2
     - 6
     - 25
     - 128
     - 6.92
     - 100.0
     - 0.140
   * - ``u_search_code.g_snapshot.u_saved_gate``
     - 1
     - 6
     - 12
     - 72
     - 0.01
     - 100.0
     - 0.105
   * - ``u_search.u_count_gate``
     - 1
     - 7
     - 5
     - 24
     - 53.76
     - 100.0
     - 0.099
   * - ``u_search.g_issue[*].u_issue_gate``
     - 2
     - 7
     - 12
     - 76
     - 13.84
     - 100.0
     - 0.081
   * - ``u_search.u_position_gate``
     - 1
     - 8
     - 2
     - 14
     - 53.51
     - 100.0
     - 0.053
   * - ``u_energy.u_product_gate``
     - 1
     - 6
     - 20
     - 115
     - 3.69
     - 100.0
     - 0.043
   * - ``u_finger.g_bank[*].u_gate``
     - 8
     - 6-7
     - 104
     - 544
     - 0.11
     - 100.0
     - 0.034
   * - ``u_port0.u_finger_gate``
     - 1
     - 6
     - 12
     - 64
     - 0.22
     - 50.0
     - 0.030
   * - ``u_port1.u_finger_gate``
     - 1
     - 6
     - 13
     - 64
     - 0.22
     - 50.0
     - 0.030
   * - ``u_link.u_rpt_fifo.u_word[*].u_gate``
     - 16
     - 7
     - 102
     - 512
     - 0.01
     - 87.3
     - 0.029
   * - ``u_capture.g_slot[*].u_gate``
     - 4
     - 7
     - 20
     - 128
     - 0.52
     - 100.0
     - 0.026
   * - ``u_peak.u_top_gate``
     - 1
     - 6
     - 26
     - 164
     - 1.85
     - 4.7
     - 0.022
   * - ``u_energy.u_input_gate``
     - 1
     - 7
     - 8
     - 47
     - 3.69
     - 100.0
     - 0.020
   * - ``u_finger.g_antenna[*].u_fetch.g_cache[*].u_gate``
     - 8
     - 7
     - 43
     - 256
     - 0.06
     - 100.0
     - 0.018
   * - ``u_energy.u_write_gate``
     - 1
     - 7
     - 7
     - 42
     - 3.69
     - 100.0
     - 0.016
   * - ``u_energy.u_energy_gate``
     - 1
     - 7
     - 6
     - 35
     - 3.69
     - 100.0
     - 0.014
   * - ``u_cmd.u_parser.u_field_gate[*].u_gate``
     - 7
     - 6-8
     - 37
     - 177
     - 0.01
     - 82.9
     - 0.014
   * - ``u_search.u_drain_gate``
     - 1
     - 7
     - 5
     - 20
     - 7.74
     - 50.0
     - 0.013
   * - ``u_link.u_cmd_fifo.u_word[*].u_gate``
     - 8
     - 12
     - 49
     - 256
     - 0.01
     - 94.8
     - 0.013
   * - ``u_finger_code.u_state_gate``
     - 1
     - 6
     - 13
     - 72
     - 0.94
     - 100.0
     - 0.012
   * - ``u_search.u_handoff_gate``
     - 1
     - 5
     - 60
     - 272
     - 0.01
     - 100.0
     - 0.010
   * - ``u_search.u_current_gate``
     - 1
     - 5
     - 45
     - 247
     - 0.01
     - 100.0
     - 0.010
   * - ``u_peak.u_sum_gate``
     - 1
     - 7
     - 8
     - 41
     - 1.99
     - 100.0
     - 0.009
   * - ``u_peak.u_attempt_gate``
     - 1
     - 5
     - 73
     - 272
     - 0.01
     - 100.0
     - 0.007
   * - ``u_search.u_attempt_gate``
     - 1
     - 7
     - 8
     - 56
     - 0.01
     - 90.0
     - 0.007
   * - ``u_finger.u_combine.g_entry[*].u_gate``
     - 4
     - 8
     - 10
     - 44
     - 0.02
     - 50.0
     - 0.007
   * - ``u_peak.u_sample_gate``
     - 1
     - 7
     - 6
     - 32
     - 1.85
     - 100.0
     - 0.007
   * - ``u_cmd.u_slot[*].u_gate``
     - 2
     - 5
     - 89
     - 494
     - 0.00
     - 100.0
     - 0.006
   * - ``u_finger.u_accumulate_gate``
     - 1
     - 7
     - 5
     - 30
     - 0.83
     - 100.0
     - 0.005
   * - ``u_finger.u_combine.u_hold_gate``
     - 1
     - 6
     - 17
     - 73
     - 0.18
     - 100.0
     - 0.005
   * - ``u_finger.u_despread_gate``
     - 1
     - 7
     - 6
     - 28
     - 0.83
     - 100.0
     - 0.004
   * - ``u_finger.g_antenna[*].u_fetch.u_request_gate``
     - 2
     - 7-8
     - 6
     - 22
     - 0.22
     - 100.0
     - 0.004
   * - ``u_finger.u_combine.u_part_gate``
     - 1
     - 6
     - 12
     - 57
     - 0.35
     - 100.0
     - 0.004
   * - ``u_peak.u_offset_gate``
     - 1
     - 7
     - 4
     - 9
     - 1.85
     - 100.0
     - 0.004
   * - ``u_finger.u_current_gate``
     - 1
     - 5
     - 38
     - 218
     - 0.01
     - 100.0
     - 0.003
   * - ``u_finger.u_forward_gate``
     - 1
     - 7
     - 5
     - 20
     - 0.83
     - 100.0
     - 0.003
   * - ``u_peak.u_read_gate``
     - 1
     - 8
     - 2
     - 9
     - 1.85
     - 100.0
     - 0.003
   * - ``u_finger.u_combine.u_product_gate``
     - 1
     - 7
     - 8
     - 39
     - 0.35
     - 100.0
     - 0.003
   * - ``u_capture.u_chip_gate``
     - 1
     - 7
     - 6
     - 32
     - 0.52
     - 100.0
     - 0.003
   * - ``u_finger.u_combine.u_sum_gate``
     - 1
     - 7
     - 7
     - 41
     - 0.35
     - 99.4
     - 0.003
   * - ``u_finger.u_hold_gate``
     - 1
     - 5
     - 56
     - 266
     - 0.01
     - 100.0
     - 0.003
   * - ``u_finger.u_tag_gate``
     - 1
     - 7
     - 6
     - 36
     - 0.11
     - 84.0
     - 0.003
   * - ``u_peak.u_difference_gate``
     - 1
     - 7
     - 6
     - 33
     - 0.01
     - 100.0
     - 0.002
   * - ``u_finger.u_ctl_gate``
     - 1
     - 8
     - 3
     - 12
     - 0.11
     - 100.0
     - 0.002
   * - ``u_peak.u_product_gate``
     - 1
     - 7
     - 8
     - 48
     - 0.06
     - 100.0
     - 0.002
   * - ``u_finger.u_chip_gate``
     - 1
     - 7
     - 6
     - 32
     - 0.11
     - 100.0
     - 0.002
   * - ``u_finger.u_combine.u_rounded_gate``
     - 1
     - 7
     - 7
     - 42
     - 0.02
     - 100.0
     - 0.002
   * - ``u_peak.u_noise_gate``
     - 1
     - 7
     - 6
     - 32
     - 0.01
     - 100.0
     - 0.002
   * - ``u_finger.u_position_gate``
     - 1
     - 7
     - 5
     - 22
     - 0.11
     - 100.0
     - 0.002
   * - ``u_cmd.u_report.u_clipped_gate``
     - 1
     - 8
     - 2
     - 15
     - 0.00
     - never enabled
     - 0.002
   * - ``u_cmd.u_report.u_slot_gate``
     - 1
     - 6
     - 16
     - 88
     - 0.00
     - never enabled
     - 0.002
   * - ``u_cmd.u_parser.u_shadow_gate``
     - 1
     - 6
     - 12
     - 65
     - 0.01
     - 85.7
     - 0.002
   * - ``u_finger.u_demod_end_gate``
     - 1
     - 7
     - 6
     - 32
     - 0.01
     - 100.0
     - 0.002
   * - ``u_peak.u_remainder_gate``
     - 1
     - 8
     - 1
     - 8
     - 0.15
     - 0.0
     - 0.002
   * - ``u_cmd.u_parser.u_settings_gate``
     - 1
     - 6
     - 12
     - 65
     - 0.01
     - 100.0
     - 0.002
   * - ``u_capture.u_first_gate``
     - 1
     - 7
     - 6
     - 32
     - 0.00
     - never enabled
     - 0.002
   * - ``u_cmd.u_report.u_discard_gate``
     - 1
     - 7
     - 5
     - 16
     - 0.00
     - never enabled
     - 0.002
   * - ``u_finger.u_event_gate``
     - 1
     - 7
     - 4
     - 12
     - 0.00
     - never enabled
     - 0.002
   * - ``u_link.u_rpt_gate``
     - 1
     - 12
     - 6
     - 32
     - 0.06
     - 100.0
     - 0.002
   * - ``u_link.u_flush.u_request_gate``
     - 1
     - 14
     - 0
     - 1
     - 0.01
     - 20.0
     - 0.002

Three gate groups are enabled in more than twice as many cycles as their
registers change, four in exactly twice as many, and the lane input, window
and dump gates in nearly twice as many:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable (RTL)
     - What holds it high
   * - ``u_lane[*].u_lane.u_input_gate``
     - ``!stall`` (``rtl/each_lane.sv``)
     - ``stall`` is low in every cycle except the 28 stalls of each segment,
       so the 378 lane input registers load in 99.9% of cycles, and change
       only while a segment streams (53.5% of cycles).
   * - ``u_search.u_window_gate``
     - ``advance``, which is ``!stall`` (``rtl/each_search.sv``)
     - the same, for the 54 PN and pass window registers.
   * - ``u_lane[*].u_lane.u_dump_gate``
     - ``dump_load || dump_shift``
     - every lane shifts on every ``dump_shift``, and the lanes east of the
       last loaded one shift zeros over zeros. This is the chain's function.
   * - ``u_peak.u_top_gate``
     - ``accept | sample_valid | state == SELECT`` (``rtl/each_peak.sv``)
     - ``sample_valid`` comes with each of the 512 energies, and the four
       slots change only for an energy above slot 3 (4.7% of enabled cycles).
       ``sample_valid && larger[3]`` would do.
   * - ``u_peak.u_remainder_gate``
     - ``accept | state == DIVIDE``
     - with one segment the divisor is 1 and the remainder stays 0. It moves
       for more segments.
   * - ``u_search.u_drain_gate``
     - ``run_go || drain_start || drain_active``
     - the drain registers move only in cycles without ``drain_wait``, every
       second cycle of a drain.
   * - ``u_port*.u_finger_gate``, ``u_finger.u_combine.g_entry[*]``
     - the landing flag, the queue shift
     - the workload's paths come in pairs half a chip apart, which read the same
       words, and the output queue shifts empty entries. Both follow the
       data.
   * - ``u_link.u_flush.u_request_gate``
     - ``request_clear``
     - one register, enabled in 5 cycles.

Five gates are never enabled on the workload (the ``u_cmd.u_report`` slot,
clip count and discard count gates, ``u_capture.u_first_gate`` and
``u_finger.u_event_gate``), because the workload loads no time, asks for no
status, saturates no symbol and has no flush and no busy or overrun attempt.

The registers behind no gate, grouped by RTL instance:

.. list-table:: Registers behind no clock gate
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - Q transitions a cycle
     - Cycles with a change (%)
     - Power (mW)
   * - ``u_grid[*].u_grid_port``
     - ``clk_core``
     - 64
     - 0.0016
     - 1.84
     - 0.305
   * - ``u_search``
     - ``clk_core``
     - 49
     - 0.0145
     - 53.78
     - 0.235
   * - ``u_cmd.u_parser``
     - ``clk_core``
     - 32
     - 0.0000
     - 0.04
     - 0.159
   * - ``u_capture``
     - ``clk_core``
     - 38
     - 0.0098
     - 5.13
     - 0.157
   * - ``u_finger.g_antenna[*].u_fetch``
     - ``clk_core``
     - 26
     - 0.0006
     - 0.58
     - 0.114
   * - ``u_peak``
     - ``clk_core``
     - 21
     - 0.0001
     - 0.24
     - 0.103
   * - ``u_finger``
     - ``clk_core``
     - 16
     - 0.0011
     - 1.28
     - 0.072
   * - ``u_finger.u_combine``
     - ``clk_core``
     - 10
     - 0.0003
     - 0.50
     - 0.051
   * - ``u_search.g_issue[*]``
     - ``clk_core``
     - 12
     - 0.0002
     - 0.11
     - 0.047
   * - ``u_cmd.u_report``
     - ``clk_core``
     - 9
     - 0.0001
     - 0.06
     - 0.045
   * - ``u_link.u_rpt_fifo``
     - ``clk_core``
     - 11
     - 0.0001
     - 0.05
     - 0.045
   * - ``u_link.u_rpt_fifo.u_rd_gray_sync``
     - ``clk_core``
     - 10
     - 0.0001
     - 0.07
     - 0.039
   * - ``u_link.u_rpt_fifo``
     - ``clk_fab``
     - 11
     - 0.0001
     - 0.06
     - 0.038
   * - ``u_link.u_cmd_fifo``
     - ``clk_core``
     - 9
     - 0.0001
     - 0.05
     - 0.038
   * - ``u_link.u_rpt_fifo.u_wr_gray_sync``
     - ``clk_fab``
     - 10
     - 0.0001
     - 0.06
     - 0.034
   * - ``u_port0``
     - ``clk_core``
     - 6
     - 0.0472
     - 28.90
     - 0.034
   * - ``u_port1``
     - ``clk_core``
     - 6
     - 0.0472
     - 28.83
     - 0.033
   * - ``u_link.u_cmd_fifo.u_wr_gray_sync``
     - ``clk_core``
     - 8
     - 0.0001
     - 0.05
     - 0.033
   * - ``u_link.u_cmd_fifo``
     - ``clk_fab``
     - 9
     - 0.0001
     - 0.05
     - 0.033
   * - ``u_link.u_cmd_fifo.u_rd_gray_sync``
     - ``clk_fab``
     - 8
     - 0.0001
     - 0.06
     - 0.028
   * - ``u_energy``
     - ``clk_core``
     - 5
     - 0.0299
     - 8.00
     - 0.027
   * - ``u_finger.u_combine.g_entry[*]``
     - ``clk_core``
     - 4
     - 0.0001
     - 0.01
     - 0.020
   * - ``u_cmd``
     - ``clk_core``
     - 4
     - 0.0000
     - 0.01
     - 0.017
   * - ``u_link.u_flush``
     - ``clk_fab``
     - 3
     - 0.0000
     - 0.00
     - 0.013
   * - ``u_link.u_core_link_reset``
     - ``clk_core``
     - 2
     - 0.0000
     - 0.00
     - 0.010
   * - ``u_core_reset``
     - ``clk_core``
     - 2
     - 0.0000
     - 0.00
     - 0.010
   * - ``u_link.u_flush``
     - ``clk_core``
     - 2
     - 0.0000
     - 0.00
     - 0.010
   * - ``u_link.u_flush.u_flush_request_sync``
     - ``clk_core``
     - 2
     - 0.0000
     - 0.00
     - 0.010
   * - ``u_link.u_fab_link_reset``
     - ``clk_fab``
     - 2
     - 0.0000
     - 0.00
     - 0.009
   * - ``u_fab_reset``
     - ``clk_fab``
     - 2
     - 0.0000
     - 0.00
     - 0.009
   * - ``u_link.u_flush.u_request_sync``
     - ``clk_fab``
     - 2
     - 0.0000
     - 0.01
     - 0.009
   * - ``u_link.u_flush.u_acknowledge_sync``
     - ``clk_fab``
     - 2
     - 0.0000
     - 0.00
     - 0.009
   * - ``u_link``
     - ``clk_fab``
     - 1
     - 0.0000
     - 0.01
     - 0.004

The grid ports' read-data registers load the macro output in every cycle,
following the comment in ``rtl/each_grid_port.sv`` that the output holds
between reads, and change in 1.8% of cycles. The parser's packet fields change
in 0.04% of cycles, the capture unit's sample registers when a sample arrives.
The searcher's 49 registers change while a segment runs and hold the stall
copies, whose path to the lane gates is one of the budgeted ones.

Clock tree
----------

The ``clk_core`` tree has 1,593 buffers and 162 gates. Level 0 is
``clk_core_root``, followed by the two trunk buffers. The gates sit at levels
5 to 8, and 154 of the 162 drive their subtree through one buf_16, which is
where 159 of the tree's 182 buf_16 are. The leaves are at levels 8 to 10.

.. list-table:: ``clk_core`` tree by level
   :header-rows: 1

   * - Level
     - buf_2
     - buf_4
     - buf_8
     - buf_16
     - Clock gates
     - Buffers above every gate
     - Buffers clocked in 99 % of cycles or more
   * - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 1
   * - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 1
   * - 2
     - 0
     - 0
     - 1
     - 1
     - 0
     - 2
     - 2
   * - 3
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
     - 3
   * - 4
     - 2
     - 0
     - 3
     - 3
     - 0
     - 8
     - 8
   * - 5
     - 1
     - 0
     - 5
     - 7
     - 8
     - 13
     - 13
   * - 6
     - 5
     - 3
     - 13
     - 14
     - 24
     - 27
     - 28
   * - 7
     - 7
     - 3
     - 35
     - 25
     - 119
     - 13
     - 16
   * - 8
     - 49
     - 174
     - 59
     - 120
     - 11
     - 19
     - 53
   * - 9
     - 342
     - 565
     - 124
     - 7
     - 0
     - 68
     - 132
   * - 10
     - 0
     - 8
     - 12
     - 0
     - 0
     - 0
     - 0
   * - all
     - 406
     - 753
     - 252
     - 182
     - 162
     - 155
     - 257

.. list-table:: Sinks per leaf buffer of ``clk_core``
   :header-rows: 1

   * - Sinks
     - Leaf buffers
   * - 1
     - 13
   * - 2 to 4
     - 147
   * - 5 to 8
     - 1077
   * - 9 to 12
     - 0
   * - 13 to 16
     - 0
   * - 17 to 24
     - 0
   * - 25 or more
     - 0
   * - all
     - 1237 leaf buffers, 7875 sinks, 6.4 each

Every leaf drives 8 sinks or fewer, the tree builder's clustering size
(``clock_fanout`` 8 in ``flow/settings.tcl``).

.. list-table:: ``clk_core`` tree wire and power (the wire is the net each cell drives)
   :header-rows: 1

   * - Cells
     - Count
     - Wire (um)
     - Power (mW)
   * - buffers above every gate
     - 155
     - 40,785
     - 2.216
   * - clock gates
     - 162
     - 7,276
     - 0.499
   * - buffers below a gate
     - 1438
     - 251,256
     - 2.192
   * - all
     - 1755
     - 299,317
     - 4.907
   * - buffers clocked in 99 % of cycles or more
     - 257
     - 54,925
     - 3.386

.. list-table:: ``clk_core`` gates by level and buffers below each (gates x buffers)
   :header-rows: 1

   * - Level
     - Gates
     - Buffers below
   * - 5
     - 8
     - 1 x 15, 1 x 38, 1 x 40, 1 x 45, 1 x 49, 1 x 56, 1 x 60, 1 x 73
   * - 6
     - 24
     - 1 x 6, 6 x 12, 12 x 13, 1 x 15, 1 x 16, 1 x 17, 1 x 20, 1 x 26
   * - 7
     - 119
     - 9 x 4, 34 x 5, 48 x 6, 17 x 7, 9 x 8, 2 x 13
   * - 8
     - 11
     - 2 x 1, 7 x 2, 1 x 3, 1 x 4

The 155 buffers above every gate run in every cycle and take 2.216 mW. With
the 18 lane input gates and the window gate enabled in 99.9% of cycles, the
102 buffers below them run nearly as often, so 257 buffers (42 buf_16, 45
buf_8, 47 buf_4, 123 buf_2) take 3.386 mW at 99% of the clock rate or more.
Each gate's own CLK pin runs in every cycle too (0.370 mW of internal power
in the 172 gates). Buffer power is 2.108 mW internal and 2.299 mW in the
switching of the clock nets, 299 mm of routed wire in all.

The ``clk_fab`` tree has 85 buffers, ten of which are the delay chain at the
port that balances it against ``clk_core``, and 10 gates on the link FIFO
words. It takes 0.305 mW, of which 0.290 mW is the 30 buffers above its gates.

SRAM accesses
-------------

The monitor counts each enabled SRAM cycle by its kind. Segment columns follow
the order in which the workload's five attempts ran (one segment each),
finger reads follow the three attempts with paths, and peak reads the five
peak searches.

.. list-table:: SRAM accesses on the workload
   :header-rows: 1

   * - SRAM
     - Access
     - Before the first segment
     - Per segment, peak search or finger attempt
     - Total
     - Energy (pJ)
     - Power (mW)
   * - ``u_port0``
     - sample writes
     - 256
     - 87, 87, 87, 87, 108
     - 712
     - 80.0
     - 0.048
   * - ``u_port0``
     - search reads
     - 0
     - 3842, 3842, 3842, 3842, 3842
     - 19,210
     - 68.9
     - 1.125
   * - ``u_port0``
     - finger reads
     - 0
     - 100, 98, 98
     - 296
     - 68.9
     - 0.017
   * - ``u_port1``
     - sample writes
     - 256
     - 87, 87, 87, 87, 108
     - 712
     - 80.0
     - 0.048
   * - ``u_port1``
     - search reads
     - 0
     - 3842, 3842, 3842, 3842, 3842
     - 19,210
     - 68.9
     - 1.125
   * - ``u_port1``
     - finger reads
     - 0
     - 100, 98, 98
     - 296
     - 68.9
     - 0.017
   * - ``u_grid[0]``
     - energy writes
     - 0
     - 1024, 0, 1024, 0, 1024
     - 3,072
     - 42.3
     - 0.110
   * - ``u_grid[0]``
     - energy reads
     - 0
     - 512, 0, 512, 0, 512
     - 1,536
     - 36.0
     - 0.047
   * - ``u_grid[0]``
     - peak reads
     - 0
     - 512, 0, 512, 0, 512
     - 1,536
     - 36.0
     - 0.047
   * - ``u_grid[1]``
     - energy writes
     - 0
     - 0, 1024, 0, 1024, 0
     - 2,048
     - 42.3
     - 0.074
   * - ``u_grid[1]``
     - energy reads
     - 0
     - 0, 512, 0, 512, 0
     - 1,024
     - 36.0
     - 0.031
   * - ``u_grid[1]``
     - peak reads
     - 0
     - 0, 512, 0, 512, 0
     - 1,024
     - 36.0
     - 0.031

Every enabled cycle of a chip buffer is a sample write, a search read or a
finger read, and the counts match what the data flow needs:

.. list-table::
   :header-rows: 1

   * - Access
     - Counted
     - Needed
   * - search reads, each chip buffer, a segment
     - 3,842
     - 3,842 for 29 passes of 264 chips, 15 of 132 words and 14 of 133,
       because a pass whose first chip is odd starts and ends in half-used
       words (29 x 132 = 3,828 at one read for two chips)
   * - sample writes, each chip buffer
     - 712
     - 712, one for every four of the 2,851 instants
   * - finger reads, each chip buffer, a frame
     - 100, 98, 98
     - 96 to 100: four paths of 48 chips (2 header symbols at SF 8, 8 data
       symbols at SF 4), 24 or 25 words a path
   * - energy writes, a segment
     - 1,024
     - 512 if the two antennas' energies were added before the write, where
       now each pass writes its own 18
   * - energy reads, a segment
     - 512
     - none for the first segment of an attempt if the antennas were added
       first, 512 for each later one
   * - peak reads, a search
     - 512
     - 512

The search reads take 2.250 mW of the 2.842 mW in the SRAMs. The energy of an
access is the A_CLK rise energy of the Liberty's condition for that state
(``macro0.lib`` and ``macro1.lib`` in the power folder): 68.9 pJ for a read,
80.0 pJ for a write and 0.35 pJ for a clock without ``A_MEN`` on the 512x64
chip buffers, and 36.0, 42.3 and 0.32 pJ on the 512x32 grids.

.. list-table:: SRAM clock-pin power from the access counts and from pin duties
   :header-rows: 1

   * - SRAM
     - Enabled cycles
     - Read / write / idle clock energy (pJ)
     - Clock pin from the counts (mW)
     - Clock pin as the sign-off weighs it (mW)
     - Sign-off internal (mW)
     - Sign-off total (mW)
   * - ``u_port0``
     - 20,218 (14.56 %)
     - 68.9 / 80.0 / 0.35
     - 1.226
     - 1.216
     - 1.223
     - 1.226
   * - ``u_port1``
     - 20,218 (14.56 %)
     - 68.9 / 80.0 / 0.35
     - 1.226
     - 1.216
     - 1.223
     - 1.226
   * - ``u_grid[0]``
     - 6,144 (4.43 %)
     - 36.0 / 42.3 / 0.32
     - 0.241
     - 0.223
     - 0.225
     - 0.226
   * - ``u_grid[1]``
     - 4,096 (2.95 %)
     - 36.0 / 42.3 / 0.32
     - 0.173
     - 0.162
     - 0.164
     - 0.165

The sign-off weighs each ``when`` condition by the product of the duties of
``A_MEN``, ``A_WEN`` and ``A_REN``, as if the three were independent. In the
wrappers ``A_REN`` is the inverse of ``A_WEN`` and every write has ``A_MEN``,
so a write is counted at ``P(A_MEN) P(A_WEN) P(!A_REN)``, far below its real
share, and some of it goes to conditions that never occur. On the grids, where
writes are half the accesses, this reads 6 to 7% under the counts. On the chip
buffers the difference is under 1%.

Flop energy
-----------

A least-squares fit of each flop's internal power from the sign-off on the
transition rates of its CLK, D and Q pins gives the energy of a clocked cycle
(twice the CLK coefficient):

.. list-table:: Flop power fitted on CLK, D and Q activity
   :header-rows: 1

   * - Flop
     - Count
     - Power fitted
     - Clocked cycle (fJ)
     - D transition (fJ)
     - Q transition (fJ)
     - R2
   * - sdfrbpq_1
     - 7910
     - internal
     - 37.4
     - 45.2
     - 5.0
     - 0.988
   * - sdfrbpq_1
     - 7910
     - total
     - 37.7
     - 45.8
     - 20.0
     - 0.989
   * - sdfrbpq_2
     - 215
     - internal
     - 39.4
     - 47.4
     - -5.2
     - 0.984
   * - sdfrbpq_2
     - 215
     - total
     - 38.5
     - 40.6
     - 45.1
     - 0.977

A clocked ``sdfrbpq_1`` takes 37.4 fJ of internal energy, and its CLK pin
(2.94 fF) adds 4.2 fJ of switching on its leaf net at 1.2 V. A D transition
costs 45 fJ. On the snapshot registers of the search code generator, whose
clock is off while their D pins follow the generator, the sign-off gives
40.3 fJ a D transition. The Liberty holds about 20 fJ for a D transition both
in a group under ``!CLK * RESET_B * !SCE`` and in a group without a condition,
and the sign-off adds the two. If the group without a condition is meant for
the states that no condition covers, the D-pin power is counted twice.

Candidate changes
-----------------

The savings come from the tables above. A change of a gate's enable saves the
same share of the switching of its GCLK net and of its subtree buffers, and
37.4 fJ a flop for each cycle no longer clocked. A new gate on ungated
registers saves 37.4 + 4.2 fJ a flop for each cycle it is off, less the CLK
pin of the new gate (2.2 uW, the mean internal power of the present gates).
The estimates overlap where they touch the same cells, so they do not add.

.. list-table:: Ranked candidates
   :header-rows: 1

   * - Rank
     - Change
     - Saving (mW)
     - Arithmetic
     - Cost
   * - 1
     - lane input gate enable ``!stall && (valid || active)``
     - 1.234
     - 0.997 mW (18 gates' GCLK nets and 87 buffers) x (1 - 0.536 / 0.999) +
       378 x 37.4 fJ x 117.95 MHz x (0.999 - 0.536), with 0.536 the share of
       cycles in which the stream or any window entry is valid
     - one cell a lane. ``bcast_valid`` already reaches each lane input
       register in one cycle, but a gate's enable must settle before the
       gate's clock, which is earlier than the registers'. The registers
       then hold stale samples between passes, which the accumulate and dump
       gates ignore because ``active`` is 0. RTL change after freeze.
   * - 2
     - window gate enable ``advance && (in_stream || |bcast_valid)``
     - 0.232
     - 0.262 mW x (1 - 0.536 / 0.999) + 54 x 37.4 fJ x 117.95 MHz x
       (0.999 - 0.536)
     - one cell in ``u_search``, local timing. The window must keep shifting
       until its last valid entry has left.
   * - 3
     - gate the grid ports' read-data registers on a read in the cycle before
     - 0.305
     - 2 x 32 x (37.4 + 4.2) fJ x 117.95 MHz x (1 - 0.022 or 0.015) - 2 x 2.2 uW
     - two gates and two flops (190 um2). The register then holds through
       writes and idle cycles, which the macro output does as well.
   * - 4
     - gate the parser's packet fields (``index``, ``length``, ``load_tag``,
       ``opcode``, ``tag``) on a word taken
     - 0.140
     - 29 x 41.6 fJ x 117.95 MHz x (1 - 0.001) - 2.2 uW
     - one gate, local timing.
   * - 5
     - gate the capture unit's sample registers on ``smp_valid``
     - 0.142
     - 32 x 41.6 fJ x 117.95 MHz x (1 - 0.082) - 2.2 uW
     - one gate in the sample channel. ``smp_valid`` arrives 3.8 ns after
       the edge, and the enable must settle before the gate's clock, so this
       tightens the input budget.
   * - 6
     - a tree built for power, with no buf_16 below the gates and leaves of
       16 sinks at a softer sink slew than 0.12 ns
     - 0.26 to 0.40, and up to 0.53 more
     - 0.542 mW internal of the 159 buf_16 below gates x (1 - 37.2 or 18.5 /
       72.5 fJ a transition) for buf_8 or buf_4, and 0.955 mW of leaf
       internal - 492 x 18.5 fJ x 47.1 M transitions/s for buf_4 leaves
       (0.092 with buf_8 leaves)
     - a new tree means a new layout from the clock tree on and a new
       sign-off, not an ECO on release 1.0's layout. Sink transitions grow
       toward the 0.3 ns limit, whose 0.08 ns margin was derived at the lane
       gate outputs, and hold (+0.080 ns) must be repaired again.
   * - 7
     - one gate above the lane band, off while no segment runs
     - 0.217 at most
     - (0.305 mW of running tree weighted by the lanes' and broadcast's share
       of its sinks + 0.164 mW in the CLK pins of their 59 gates) x
       (1 - 0.538)
     - needs a tree with a branch for the lane band alone, so it comes with
       rank 6. The lanes' clock latency must stay within the 0.6 ns skew
       against the SRAMs and the broadcast root. Overlaps with rank 1.
   * - 8
     - hold the D inputs of the code generator's snapshot registers while
       ``save`` is low
     - 0.103 (0.05 if the D-pin group is counted once)
     - 72 registers, 0.103 mW of D-pin power, clocked in 0.01% of cycles
     - 72 AND cells (650 um2), local timing.
   * - 9
     - hold the D inputs of the chip-buffer ports' search entries and finger
       data
     - 0.090 and 0.048
     - 0.096 mW of D-pin power x 0.93 off, and 0.048 mW x 0.998 off
     - 192 AND cells a port (1,740 um2), on the SRAM read path, which has
       about 1.5 ns of slack in its budget.
   * - 10
     - SRAM clocks gated in cycles without an access
     - 0.145
     - 118,602 x 0.35 pJ x 2 + 132,676 and 134,724 x 0.32 pJ, over 1.177 ms
     - four gates in front of the SRAM clock pins, which add insertion delay
       to the pins that the 0.6 ns skew covers and to the read path of
       6.74 ns. ``A_MEN`` must settle before the gate's clock.
   * - 11
     - energy grid written once an offset a segment, the antennas added first
     - 0.170 before the cost
     - 2,560 reads x (36.0 + 42.3) pJ over 1.177 ms
     - 18 x 24 bits of holding registers (about 27,400 um2, 1.2% of the core)
       and their clock, so the net saving is about 0.1 mW. Not worth it.
   * - 12
     - ``sdfrbpq_1`` for the 215 ``sdfrbpq_2``
     - 0.017
     - 9,017 M clocked flop cycles/s x (39.4 - 37.4) fJ, and the same CLK pin
       capacitance
     - the timing repair chose them for drive, and the fit's difference is
       within its scatter. Not worth it.

SRAM enables only on used accesses save nothing, because no enabled SRAM cycle
is unused and the search reads equal what the passes need. Holding idle
arithmetic inputs saves little beyond ranks 8 and 9, because the lanes'
despread and accumulate inputs are registers that change only while a pass
streams. The smaller enable fixes of ``u_peak.u_top_gate`` and
``u_search.u_drain_gate`` would save 0.013 and 0.003 mW.

Ranks 1 to 5 need no new tree and together save about 2.05 mW, 11% of the
block. Ranks 1 and 2 are one RTL change in ``rtl/each_lane.sv`` and
``rtl/each_search.sv``.

Not run or not checked
----------------------

* No change was made or tried. Every saving is an estimate from release 1.2's
  sign-off power, and none was measured with a changed RTL, tree or layout.
  The tree estimates assume the same clock rate at each leaf and were not
  tried with the tree builder. The timing costs were not timed.
* The sign-off's activity comes from a run without cell delays, so glitch
  power is not in any figure.
* The per-access SRAM energies take the A_CLK pin alone. Address and data
  pins add 0.01 mW or less an SRAM in the sign-off.
* The D-pin energy may be counted twice by the sign-off (Flop energy). This
  would move about 0.7 mW of the 1.45 mW of D-pin power out of the flops'
  figure. It was not checked with another power tool.
* The workload has one segment an attempt, so the grid's read-modify-write of
  later segments and the divider's remainder were not exercised.
