Cell library revisions of revelstoke_each_compact_x100
======================================================

Written by ``scripts/library_revision.py`` (``make library-revision-x100``)
from ``build/compact/revision_x100`` and the sign-off run
``build/signoff/revelstoke_each_compact_x100``, in a checkout of ``ee4e9e0``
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
     - 0.709
     - 0.709
     - 0.556
     - -0.152
   * - func
     - slow
     - hold
     - 0.274
     - 0.274
     - 0.237
     - -0.037
   * - func
     - typ
     - setup
     - 2.987
     - 2.987
     - 2.897
     - -0.090
   * - func
     - typ
     - hold
     - 0.170
     - 0.170
     - 0.143
     - -0.028
   * - func
     - fast
     - setup
     - 3.501
     - 3.501
     - 3.421
     - -0.080
   * - func
     - fast
     - hold
     - 0.095
     - 0.095
     - 0.069
     - -0.026
   * - shift
     - slow
     - setup
     - 18.011
     - 18.011
     - 17.987
     - -0.024
   * - shift
     - slow
     - hold
     - 0.274
     - 0.274
     - 0.237
     - -0.037
   * - shift
     - typ
     - setup
     - 18.672
     - 18.672
     - 18.654
     - -0.018
   * - shift
     - typ
     - hold
     - 0.170
     - 0.170
     - 0.143
     - -0.028
   * - shift
     - fast
     - setup
     - 19.061
     - 19.061
     - 19.048
     - -0.014
   * - shift
     - fast
     - hold
     - 0.095
     - 0.095
     - 0.069
     - -0.026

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
     - 2.776
     - 2.776
     - 2.727
     - -0.049
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.520
     - 0.520
     - 0.474
     - -0.046
   * - func
     - slow
     - symbols
     - in
     - setup
     - 2.064
     - 2.064
     - 1.940
     - -0.125
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.581
     - 0.581
     - 0.523
     - -0.058
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.538
     - 3.538
     - 3.528
     - -0.011
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.599
     - 0.599
     - 0.601
     - +0.002
   * - func
     - slow
     - link
     - in
     - setup
     - 2.613
     - 2.613
     - 2.555
     - -0.058
   * - func
     - slow
     - link
     - in
     - hold
     - 0.336
     - 0.336
     - 0.288
     - -0.048
   * - func
     - slow
     - link
     - out
     - setup
     - 2.470
     - 2.470
     - 2.381
     - -0.089
   * - func
     - slow
     - link
     - out
     - hold
     - 0.495
     - 0.495
     - 0.493
     - -0.002
   * - func
     - slow
     - scan
     - in
     - setup
     - 2.836
     - 2.836
     - 2.803
     - -0.033
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.602
     - 0.602
     - 0.558
     - -0.044
   * - func
     - slow
     - scan
     - out
     - setup
     - 5.090
     - 5.090
     - 5.089
     - -0.001
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.518
     - 0.518
     - 0.515
     - -0.003
   * - func
     - slow
     - resets
     - in
     - setup
     - 4.618
     - 4.618
     - 4.582
     - -0.037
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
     - 3.270
     - 3.270
     - 3.236
     - -0.034
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.314
     - 0.314
     - 0.282
     - -0.031
   * - func
     - typ
     - symbols
     - in
     - setup
     - 2.987
     - 2.987
     - 2.897
     - -0.090
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.357
     - 0.357
     - 0.318
     - -0.039
   * - func
     - typ
     - symbols
     - out
     - setup
     - 3.922
     - 3.922
     - 3.909
     - -0.013
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.340
     - 0.340
     - 0.337
     - -0.003
   * - func
     - typ
     - link
     - in
     - setup
     - 3.462
     - 3.462
     - 3.420
     - -0.042
   * - func
     - typ
     - link
     - in
     - hold
     - 0.184
     - 0.184
     - 0.149
     - -0.035
   * - func
     - typ
     - link
     - out
     - setup
     - 3.331
     - 3.331
     - 3.262
     - -0.068
   * - func
     - typ
     - link
     - out
     - hold
     - 0.285
     - 0.285
     - 0.283
     - -0.001
   * - func
     - typ
     - scan
     - in
     - setup
     - 4.071
     - 4.071
     - 4.053
     - -0.018
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.362
     - 0.362
     - 0.326
     - -0.036
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.389
     - 5.389
     - 5.382
     - -0.007
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.292
     - 0.292
     - 0.283
     - -0.009
   * - func
     - typ
     - resets
     - in
     - setup
     - 5.980
     - 5.980
     - 5.954
     - -0.026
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
     - 3.551
     - 3.551
     - 3.521
     - -0.030
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.205
     - 0.205
     - 0.177
     - -0.028
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.501
     - 3.501
     - 3.421
     - -0.080
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.220
     - 0.220
     - 0.187
     - -0.033
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.139
     - 4.139
     - 4.133
     - -0.005
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.196
     - 0.196
     - 0.195
     - -0.000
   * - func
     - fast
     - link
     - in
     - setup
     - 3.930
     - 3.930
     - 3.898
     - -0.032
   * - func
     - fast
     - link
     - in
     - hold
     - 0.095
     - 0.095
     - 0.069
     - -0.026
   * - func
     - fast
     - link
     - out
     - setup
     - 3.818
     - 3.818
     - 3.760
     - -0.058
   * - func
     - fast
     - link
     - out
     - hold
     - 0.169
     - 0.169
     - 0.167
     - -0.001
   * - func
     - fast
     - scan
     - in
     - setup
     - 4.785
     - 4.785
     - 4.764
     - -0.021
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.221
     - 0.221
     - 0.190
     - -0.031
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.563
     - 5.563
     - 5.560
     - -0.003
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.166
     - 0.166
     - 0.161
     - -0.004
   * - func
     - fast
     - resets
     - in
     - setup
     - 6.734
     - 6.734
     - 6.715
     - -0.019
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
     - 28.388
     - 28.388
     - 28.339
     - -0.049
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.520
     - 0.520
     - 0.474
     - -0.046
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 27.276
     - 27.276
     - 27.152
     - -0.125
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.581
     - 0.581
     - 0.523
     - -0.058
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.750
     - 28.750
     - 28.740
     - -0.011
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.599
     - 0.599
     - 0.601
     - +0.002
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.231 *
     - 27.613
     - 27.555
     - -0.058
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.336
     - 0.336
     - 0.288
     - -0.048
   * - shift
     - slow
     - link
     - out
     - setup
     - 18.011
     - 18.011
     - 17.987
     - -0.024
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.495
     - 0.495
     - 0.493
     - -0.002
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.174
     - 28.174
     - 28.120
     - -0.054
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.602
     - 0.602
     - 0.558
     - -0.044
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.936
     - 28.936
     - 28.936
     - -0.001
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.518
     - 0.518
     - 0.515
     - -0.003
   * - shift
     - slow
     - resets
     - in
     - setup
     - 18.011
     - 18.011
     - 17.987
     - -0.024
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.402
     - 0.402
     - 0.357
     - -0.046
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.882
     - 28.882
     - 28.848
     - -0.034
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.314
     - 0.314
     - 0.282
     - -0.031
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 28.199
     - 28.199
     - 28.109
     - -0.090
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.357
     - 0.357
     - 0.318
     - -0.039
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.134
     - 29.134
     - 29.121
     - -0.013
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.340
     - 0.340
     - 0.337
     - -0.003
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.818 *
     - 28.462
     - 28.420
     - -0.042
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.184
     - 0.184
     - 0.149
     - -0.035
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.672
     - 18.672
     - 18.654
     - -0.018
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.285
     - 0.285
     - 0.283
     - -0.001
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.750
     - 28.750
     - 28.716
     - -0.034
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.362
     - 0.362
     - 0.326
     - -0.036
   * - shift
     - typ
     - scan
     - out
     - setup
     - 29.236
     - 29.236
     - 29.229
     - -0.007
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.292
     - 0.292
     - 0.283
     - -0.009
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.672
     - 18.672
     - 18.654
     - -0.018
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.218
     - 0.218
     - 0.185
     - -0.033
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.163
     - 29.163
     - 29.133
     - -0.030
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.205
     - 0.205
     - 0.177
     - -0.028
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.713
     - 28.713
     - 28.633
     - -0.080
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.220
     - 0.220
     - 0.187
     - -0.033
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.351
     - 29.351
     - 29.345
     - -0.005
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.196
     - 0.196
     - 0.195
     - -0.000
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.137 *
     - 28.930
     - 28.898
     - -0.032
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.095
     - 0.095
     - 0.069
     - -0.026
   * - shift
     - fast
     - link
     - out
     - setup
     - 19.061
     - 19.061
     - 19.048
     - -0.014
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.169
     - 0.169
     - 0.167
     - -0.001
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.102
     - 29.102
     - 29.069
     - -0.032
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.221
     - 0.221
     - 0.190
     - -0.031
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.409
     - 29.409
     - 29.406
     - -0.003
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.166
     - 0.166
     - 0.161
     - -0.004
   * - shift
     - fast
     - resets
     - in
     - setup
     - 19.061
     - 19.061
     - 19.048
     - -0.014
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.121
     - 0.121
     - 0.097
     - -0.025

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
     - 50,057
     - 0.00
     - identical
     - ``u_finger.g_bank[3].entry_channel_q[9]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[118]$_DFF_PN0_/CLK``
     - 50,030
     - -416.4 to +3.7
   * - func
     - typ
     - 50,057
     - 0.00
     - identical
     - ``u_lane[8].u_lane.acc_q[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[190]$_DFF_PN0_/CLK``
     - 50,057
     - -298.0 to -0.6
   * - func
     - fast
     - 50,057
     - 0.00
     - identical
     - ``u_cmd.slots[240]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[165]$_DFF_PN0_/CLK``
     - 50,048
     - -225.1 to +0.3
   * - shift
     - slow
     - 50,064
     - 0.00
     - identical
     - ``u_finger.g_bank[3].entry_channel_q[9]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[118]$_DFF_PN0_/CLK``
     - 50,037
     - -416.4 to +3.7
   * - shift
     - typ
     - 50,064
     - 0.00
     - identical
     - ``u_lane[8].u_lane.acc_q[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[190]$_DFF_PN0_/CLK``
     - 50,064
     - -298.0 to -0.6
   * - shift
     - fast
     - 50,064
     - 0.00
     - identical
     - ``u_cmd.slots[240]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[165]$_DFF_PN0_/CLK``
     - 50,055
     - -225.1 to +0.3

The 12 sessions took 512 s together, the longest 50 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
