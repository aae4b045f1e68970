Placement at 18 lanes
=====================

The first placement of the full design at 18 lanes ran from a clean checkout
of commit ``bb02555`` with ``make place check-floorplan equivalence``, on four
threads. Synthesis, the seven layout stages, the floorplan check and both
equivalence proofs took 2 min 14 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (buffers, ties and macros aside)
     - 30,660
   * - flops
     - 8,114
   * - standard cell area after synthesis
     - 623,344 um2
   * - die
     - 3,080.16 x 808.92 um
   * - core
     - 3,039.84 x 763.56 um (2,321,100 um2)
   * - utilization at floorplan, after repair
     - 51.7%, 53.6%
   * - scan chains
     - eight, of 1,014 and 1,015 flops, one lockup latch
   * - setup, slow corner, ideal clocks
     - WNS +0.828 ns, TNS 0
   * - hold, fast corner
     - WNS +0.100 ns, TNS 0
   * - stage times
     - floorplan 1 s, scan swap 0 s, pins 1 s, grid 1 s, placement 24 s,
       stitching 7 s, repair 21 s

The timing includes the scan flops, the clock gates, the 5% derates and the
0.25 ns setup uncertainty of ``constraints/func.sdc``. The worst setup path is
the chip-buffer read into the finger read register::

    6.75    6.75 ^ u_port0.u_sram.u_sram/A_DOUT[34] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.24    7.00 ^ rebuffer1819/X (sg13g2_buf_2)
    0.02    7.02 ^ u_port0.finger_data[34]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   -0.38    7.84   library setup time
            0.83   slack (MET)

This is the path that the specification's budget names as binding: 6.42 ns
of access with 5% derate leaves about 1.5 ns for the wire and the setup. The
placement puts the read registers in the band under the buffers, which keeps
the wire to one buffer.

The longest logic paths of synthesis (the chip-time increment of the capture
unit, the finger sum, the peak unit's window sum and noise update, the lane
accumulate, the energy squaring and the command FIFO read into the header
time) all met after placement through sizing and buffering, so no RTL change
was made for timing. Hold was repaired against a 0.1 ns margin before the
clock tree and is repaired again after it.
