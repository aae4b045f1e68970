Cell library revisions of revelstoke_each_compact_x100
======================================================

Written by ``scripts/library_revision.py`` (``make library-revision-x100``)
from ``build/compact/revision_x100`` and the sign-off run
``build/signoff/revelstoke_each_compact_x100``, in a checkout of ``fccf504``
with local changes.

Each session read the sign-off's netlist, parasitics and sram views and
its constraints with the tree built, with the standard cells of the
platform's copy (revision 0.1.3), which the sign-off reads, or of the
kit (revision 0.1.4). Setup stands for every late check (setup,
recovery, clock gating and output delays), hold for every early one.
Slacks are in ns.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Platform 0.1.3
     - Kit 0.1.4
     - Kit less platform
   * - func
     - slow
     - setup
     - 0.805
     - 0.805
     - 0.657
     - -0.148
   * - func
     - slow
     - hold
     - 0.285
     - 0.285
     - 0.244
     - -0.041
   * - func
     - typ
     - setup
     - 2.867
     - 2.867
     - 2.770
     - -0.097
   * - func
     - typ
     - hold
     - 0.172
     - 0.172
     - 0.131
     - -0.041
   * - func
     - fast
     - setup
     - 3.418
     - 3.418
     - 3.337
     - -0.081
   * - func
     - fast
     - hold
     - 0.086
     - 0.086
     - 0.056
     - -0.030
   * - shift
     - slow
     - setup
     - 18.295
     - 18.295
     - 18.283
     - -0.013
   * - shift
     - slow
     - hold
     - 0.285
     - 0.285
     - 0.244
     - -0.041
   * - shift
     - typ
     - setup
     - 18.842
     - 18.842
     - 18.833
     - -0.009
   * - shift
     - typ
     - hold
     - 0.172
     - 0.172
     - 0.131
     - -0.041
   * - shift
     - fast
     - setup
     - 19.155
     - 19.155
     - 19.148
     - -0.007
   * - shift
     - fast
     - hold
     - 0.086
     - 0.086
     - 0.056
     - -0.030

Interfaces
----------

The worst slack of the paths from an interface's inputs or to its
outputs. The sign-off lists the worst path of each endpoint only, so its
figure for inputs is the worst of the endpoints whose worst path starts
at one of them. Where another start is worse at such an endpoint, the
sessions find a lower figure, and the sign-off's is marked with an
asterisk.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Interface
     - Direction
     - Check
     - Sign-off
     - Platform 0.1.3
     - Kit 0.1.4
     - Kit less platform
   * - func
     - slow
     - samples
     - in
     - setup
     - 2.785
     - 2.785
     - 2.735
     - -0.050
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.381
     - 0.381
     - 0.339
     - -0.042
   * - func
     - slow
     - symbols
     - in
     - setup
     - 1.837
     - 1.837
     - 1.712
     - -0.125
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.678
     - 0.678
     - 0.614
     - -0.063
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.561
     - 3.561
     - 3.541
     - -0.020
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.637
     - 0.637
     - 0.637
     - +0.000
   * - func
     - slow
     - link
     - in
     - setup
     - 2.149
     - 2.149
     - 2.027
     - -0.123
   * - func
     - slow
     - link
     - in
     - hold
     - 0.322
     - 0.322
     - 0.265
     - -0.057
   * - func
     - slow
     - link
     - out
     - setup
     - 2.769
     - 2.769
     - 2.743
     - -0.026
   * - func
     - slow
     - link
     - out
     - hold
     - 0.445
     - 0.445
     - 0.442
     - -0.002
   * - func
     - slow
     - scan
     - in
     - setup
     - 2.593
     - 2.593
     - 2.554
     - -0.038
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.584
     - 0.584
     - 0.536
     - -0.048
   * - func
     - slow
     - scan
     - out
     - setup
     - 4.744
     - 4.744
     - 4.741
     - -0.003
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.518
     - 0.518
     - 0.514
     - -0.004
   * - func
     - slow
     - resets
     - in
     - setup
     - 4.366
     - 4.366
     - 4.335
     - -0.032
   * - func
     - slow
     - resets
     - in
     - hold
     - none
     - none
     - none
     - -
   * - func
     - typ
     - samples
     - in
     - setup
     - 3.280
     - 3.280
     - 3.240
     - -0.041
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.220
     - 0.220
     - 0.179
     - -0.041
   * - func
     - typ
     - symbols
     - in
     - setup
     - 2.867
     - 2.867
     - 2.770
     - -0.097
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.402
     - 0.402
     - 0.352
     - -0.050
   * - func
     - typ
     - symbols
     - out
     - setup
     - 3.933
     - 3.933
     - 3.913
     - -0.021
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.365
     - 0.365
     - 0.364
     - -0.001
   * - func
     - typ
     - link
     - in
     - setup
     - 3.118
     - 3.118
     - 3.022
     - -0.096
   * - func
     - typ
     - link
     - in
     - hold
     - 0.172
     - 0.172
     - 0.131
     - -0.041
   * - func
     - typ
     - link
     - out
     - setup
     - 3.522
     - 3.522
     - 3.503
     - -0.019
   * - func
     - typ
     - link
     - out
     - hold
     - 0.256
     - 0.256
     - 0.255
     - -0.001
   * - func
     - typ
     - scan
     - in
     - setup
     - 3.899
     - 3.899
     - 3.868
     - -0.031
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.321
     - 0.321
     - 0.282
     - -0.039
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.181
     - 5.181
     - 5.179
     - -0.003
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.308
     - 0.308
     - 0.304
     - -0.004
   * - func
     - typ
     - resets
     - in
     - setup
     - 5.849
     - 5.849
     - 5.826
     - -0.023
   * - func
     - typ
     - resets
     - in
     - hold
     - none
     - none
     - none
     - -
   * - func
     - fast
     - samples
     - in
     - setup
     - 3.562
     - 3.562
     - 3.530
     - -0.033
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.121
     - 0.121
     - 0.089
     - -0.032
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.418
     - 3.418
     - 3.337
     - -0.081
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.242
     - 0.242
     - 0.205
     - -0.038
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.141
     - 4.141
     - 4.126
     - -0.015
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.208
     - 0.208
     - 0.207
     - -0.001
   * - func
     - fast
     - link
     - in
     - setup
     - 3.673
     - 3.673
     - 3.611
     - -0.063
   * - func
     - fast
     - link
     - in
     - hold
     - 0.086
     - 0.086
     - 0.056
     - -0.030
   * - func
     - fast
     - link
     - out
     - setup
     - 3.956
     - 3.956
     - 3.939
     - -0.017
   * - func
     - fast
     - link
     - out
     - hold
     - 0.153
     - 0.153
     - 0.152
     - -0.001
   * - func
     - fast
     - scan
     - in
     - setup
     - 4.649
     - 4.649
     - 4.625
     - -0.024
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.180
     - 0.180
     - 0.149
     - -0.031
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.431
     - 5.431
     - 5.427
     - -0.004
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.185
     - 0.185
     - 0.181
     - -0.004
   * - func
     - fast
     - resets
     - in
     - setup
     - 6.688
     - 6.688
     - 6.670
     - -0.018
   * - func
     - fast
     - resets
     - in
     - hold
     - none
     - none
     - none
     - -
   * - shift
     - slow
     - samples
     - in
     - setup
     - 28.397
     - 28.397
     - 28.347
     - -0.050
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.381
     - 0.381
     - 0.339
     - -0.042
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 27.049
     - 27.049
     - 26.924
     - -0.125
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.678
     - 0.678
     - 0.614
     - -0.063
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.773
     - 28.773
     - 28.753
     - -0.020
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.637
     - 0.637
     - 0.637
     - +0.000
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.230 *
     - 27.149
     - 27.027
     - -0.123
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.322
     - 0.322
     - 0.265
     - -0.057
   * - shift
     - slow
     - link
     - out
     - setup
     - 18.295
     - 18.295
     - 18.283
     - -0.013
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.445
     - 0.445
     - 0.442
     - -0.002
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.019
     - 28.019
     - 27.961
     - -0.058
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.584
     - 0.584
     - 0.536
     - -0.048
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.591
     - 28.591
     - 28.587
     - -0.003
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.518
     - 0.518
     - 0.514
     - -0.004
   * - shift
     - slow
     - resets
     - in
     - setup
     - 18.295
     - 18.295
     - 18.283
     - -0.013
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.433
     - 0.433
     - 0.389
     - -0.044
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.892
     - 28.892
     - 28.852
     - -0.041
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.220
     - 0.220
     - 0.179
     - -0.041
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 28.079
     - 28.079
     - 27.982
     - -0.097
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.402
     - 0.402
     - 0.352
     - -0.050
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.145
     - 29.145
     - 29.125
     - -0.020
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.365
     - 0.365
     - 0.364
     - -0.001
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.817 *
     - 28.118
     - 28.022
     - -0.096
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.172
     - 0.172
     - 0.131
     - -0.041
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.842
     - 18.842
     - 18.833
     - -0.009
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.256
     - 0.256
     - 0.255
     - -0.001
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.633
     - 28.633
     - 28.587
     - -0.046
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.321
     - 0.321
     - 0.282
     - -0.039
   * - shift
     - typ
     - scan
     - out
     - setup
     - 29.028
     - 29.028
     - 29.025
     - -0.003
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.308
     - 0.308
     - 0.304
     - -0.004
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.842
     - 18.842
     - 18.833
     - -0.009
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.249
     - 0.249
     - 0.216
     - -0.033
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.174
     - 29.174
     - 29.142
     - -0.033
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.121
     - 0.121
     - 0.089
     - -0.032
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.630
     - 28.630
     - 28.549
     - -0.081
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.242
     - 0.242
     - 0.205
     - -0.038
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.353
     - 29.353
     - 29.338
     - -0.015
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.208
     - 0.208
     - 0.207
     - -0.001
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.136 *
     - 28.673
     - 28.611
     - -0.063
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.086
     - 0.086
     - 0.056
     - -0.030
   * - shift
     - fast
     - link
     - out
     - setup
     - 19.155
     - 19.155
     - 19.148
     - -0.007
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.153
     - 0.153
     - 0.152
     - -0.001
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.001
     - 29.001
     - 28.966
     - -0.036
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.180
     - 0.180
     - 0.149
     - -0.031
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.277
     - 29.277
     - 29.274
     - -0.004
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.185
     - 0.185
     - 0.181
     - -0.004
   * - shift
     - fast
     - resets
     - in
     - setup
     - 19.155
     - 19.155
     - 19.148
     - -0.007
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.154
     - 0.154
     - 0.130
     - -0.024

Against the sign-off
--------------------

Each endpoint's worst slack in the platform session against the
sign-off's ``sta.tsv``, the constraints as timed against its
``effective.sdc`` (lines sorted), the registers that the kit session's
port budgets count from, and the endpoints that the kit's revision
makes worse, with the range of the change in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Largest difference (ps)
     - Constraints
     - Kit's reference
     - Worse on the kit
     - Kit less platform (ps)
   * - func
     - slow
     - 49,962
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[122]$_DFF_PN0_/CLK``, ``u_link.u_rpt_fifo.words[427]$_DFF_PN0_/CLK``
     - 49,956
     - -409.7 to +0.9
   * - func
     - typ
     - 49,962
     - 0.00
     - identical
     - ``spare_lane_9_flop/CLK``, ``u_link.u_cmd_fifo.words[113]$_DFF_PN0_/CLK``
     - 49,959
     - -289.7 to +0.3
   * - func
     - fast
     - 49,962
     - 0.00
     - identical
     - ``u_finger.g_bank[6].entry_channel_q[16]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[109]$_DFF_PN0_/CLK``
     - 49,962
     - -226.6 to -0.3
   * - shift
     - slow
     - 49,968
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[122]$_DFF_PN0_/CLK``, ``u_link.u_rpt_fifo.words[427]$_DFF_PN0_/CLK``
     - 49,962
     - -409.6 to +0.9
   * - shift
     - typ
     - 49,968
     - 0.00
     - identical
     - ``spare_lane_9_flop/CLK``, ``u_link.u_cmd_fifo.words[113]$_DFF_PN0_/CLK``
     - 49,965
     - -289.7 to +0.3
   * - shift
     - fast
     - 49,968
     - 0.00
     - identical
     - ``u_finger.g_bank[6].entry_channel_q[16]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[109]$_DFF_PN0_/CLK``
     - 49,968
     - -226.6 to -0.3

The 12 sessions took 1294 s together, the longest 137 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
