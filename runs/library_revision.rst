Cell library revisions of revelstoke_each
=========================================

Written by ``scripts/library_revision.py`` (``make library-revision``) from
``build/revision`` and the sign-off run ``build/signoff/revelstoke_each``, in a
checkout of ``fccf504``.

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
     - 1.010
     - 1.010
     - 0.806
     - -0.204
   * - func
     - slow
     - hold
     - 0.266
     - 0.266
     - 0.231
     - -0.035
   * - func
     - typ
     - setup
     - 3.131
     - 3.131
     - 3.036
     - -0.094
   * - func
     - typ
     - hold
     - 0.163
     - 0.163
     - 0.124
     - -0.039
   * - func
     - fast
     - setup
     - 3.688
     - 3.688
     - 3.616
     - -0.072
   * - func
     - fast
     - hold
     - 0.081
     - 0.081
     - 0.053
     - -0.029
   * - shift
     - slow
     - setup
     - 18.088
     - 18.088
     - 18.068
     - -0.020
   * - shift
     - slow
     - hold
     - 0.266
     - 0.266
     - 0.231
     - -0.035
   * - shift
     - typ
     - setup
     - 18.729
     - 18.729
     - 18.715
     - -0.014
   * - shift
     - typ
     - hold
     - 0.163
     - 0.163
     - 0.124
     - -0.039
   * - shift
     - fast
     - setup
     - 19.097
     - 19.097
     - 19.086
     - -0.010
   * - shift
     - fast
     - hold
     - 0.081
     - 0.081
     - 0.053
     - -0.029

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
     - 3.164
     - 3.164
     - 3.117
     - -0.047
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.490
     - 0.490
     - 0.449
     - -0.040
   * - func
     - slow
     - symbols
     - in
     - setup
     - 2.165 *
     - 2.158
     - 2.026
     - -0.132
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.598
     - 0.598
     - 0.542
     - -0.056
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.975
     - 3.975
     - 3.949
     - -0.026
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.558
     - 0.558
     - 0.557
     - -0.001
   * - func
     - slow
     - link
     - in
     - setup
     - 2.171
     - 2.171
     - 2.043
     - -0.128
   * - func
     - slow
     - link
     - in
     - hold
     - 0.306
     - 0.306
     - 0.252
     - -0.054
   * - func
     - slow
     - link
     - out
     - setup
     - 2.860
     - 2.860
     - 2.833
     - -0.027
   * - func
     - slow
     - link
     - out
     - hold
     - 0.462
     - 0.462
     - 0.459
     - -0.003
   * - func
     - slow
     - scan
     - in
     - setup
     - 3.372
     - 3.372
     - 3.330
     - -0.042
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.585
     - 0.585
     - 0.539
     - -0.046
   * - func
     - slow
     - scan
     - out
     - setup
     - 5.128
     - 5.128
     - 5.126
     - -0.002
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.528
     - 0.528
     - 0.524
     - -0.004
   * - func
     - slow
     - resets
     - in
     - setup
     - 4.064
     - 4.064
     - 4.027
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
     - 3.653
     - 3.653
     - 3.615
     - -0.038
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.281
     - 0.281
     - 0.247
     - -0.034
   * - func
     - typ
     - symbols
     - in
     - setup
     - 3.211
     - 3.211
     - 3.104
     - -0.107
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.343
     - 0.343
     - 0.300
     - -0.043
   * - func
     - typ
     - symbols
     - out
     - setup
     - 4.301
     - 4.301
     - 4.282
     - -0.018
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.326
     - 0.326
     - 0.327
     - +0.001
   * - func
     - typ
     - link
     - in
     - setup
     - 3.131
     - 3.131
     - 3.036
     - -0.094
   * - func
     - typ
     - link
     - in
     - hold
     - 0.163
     - 0.163
     - 0.124
     - -0.039
   * - func
     - typ
     - link
     - out
     - setup
     - 3.594
     - 3.594
     - 3.576
     - -0.018
   * - func
     - typ
     - link
     - out
     - hold
     - 0.263
     - 0.263
     - 0.261
     - -0.001
   * - func
     - typ
     - scan
     - in
     - setup
     - 4.486
     - 4.486
     - 4.451
     - -0.034
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.317
     - 0.317
     - 0.279
     - -0.038
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.504
     - 5.504
     - 5.503
     - -0.001
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.318
     - 0.318
     - 0.315
     - -0.003
   * - func
     - typ
     - resets
     - in
     - setup
     - 5.784
     - 5.784
     - 5.757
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
     - 3.930
     - 3.930
     - 3.903
     - -0.027
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.166
     - 0.166
     - 0.142
     - -0.024
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.775
     - 3.775
     - 3.692
     - -0.083
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.194
     - 0.194
     - 0.164
     - -0.030
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.486
     - 4.486
     - 4.468
     - -0.018
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.193
     - 0.193
     - 0.191
     - -0.003
   * - func
     - fast
     - link
     - in
     - setup
     - 3.688
     - 3.688
     - 3.616
     - -0.072
   * - func
     - fast
     - link
     - in
     - hold
     - 0.081
     - 0.081
     - 0.053
     - -0.029
   * - func
     - fast
     - link
     - out
     - setup
     - 4.009
     - 4.009
     - 3.994
     - -0.015
   * - func
     - fast
     - link
     - out
     - hold
     - 0.153
     - 0.153
     - 0.153
     - -0.001
   * - func
     - fast
     - scan
     - in
     - setup
     - 5.122
     - 5.122
     - 5.095
     - -0.027
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.175
     - 0.175
     - 0.146
     - -0.028
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.716
     - 5.716
     - 5.712
     - -0.005
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.196
     - 0.196
     - 0.190
     - -0.005
   * - func
     - fast
     - resets
     - in
     - setup
     - 6.727
     - 6.727
     - 6.708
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
     - 28.437
     - 28.437
     - 28.390
     - -0.047
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.490
     - 0.490
     - 0.449
     - -0.040
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 27.031
     - 27.031
     - 26.899
     - -0.132
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.598
     - 0.598
     - 0.542
     - -0.056
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.848
     - 28.848
     - 28.822
     - -0.026
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.557
     - 0.557
     - 0.557
     - -0.001
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.296 *
     - 27.171
     - 27.043
     - -0.128
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.306
     - 0.306
     - 0.252
     - -0.054
   * - shift
     - slow
     - link
     - out
     - setup
     - 18.088
     - 18.088
     - 18.068
     - -0.020
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.462
     - 0.462
     - 0.459
     - -0.003
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.389
     - 28.389
     - 28.345
     - -0.044
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.548
     - 0.548
     - 0.489
     - -0.059
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.720
     - 28.720
     - 28.718
     - -0.002
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.528
     - 0.528
     - 0.524
     - -0.004
   * - shift
     - slow
     - resets
     - in
     - setup
     - 18.088
     - 18.088
     - 18.068
     - -0.020
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.453
     - 0.453
     - 0.404
     - -0.049
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.926
     - 28.926
     - 28.888
     - -0.038
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.281
     - 0.281
     - 0.247
     - -0.034
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 28.084
     - 28.084
     - 27.977
     - -0.107
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.343
     - 0.343
     - 0.300
     - -0.043
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.174
     - 29.174
     - 29.156
     - -0.018
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.326
     - 0.326
     - 0.327
     - +0.001
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.854 *
     - 28.131
     - 28.036
     - -0.094
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.163
     - 0.163
     - 0.124
     - -0.039
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.729
     - 18.729
     - 18.715
     - -0.014
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.262
     - 0.262
     - 0.261
     - -0.001
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.904
     - 28.904
     - 28.868
     - -0.036
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.317
     - 0.317
     - 0.279
     - -0.038
   * - shift
     - typ
     - scan
     - out
     - setup
     - 29.096
     - 29.096
     - 29.095
     - -0.001
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.318
     - 0.318
     - 0.315
     - -0.003
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.729
     - 18.729
     - 18.715
     - -0.014
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.248
     - 0.248
     - 0.213
     - -0.035
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.203
     - 29.203
     - 29.176
     - -0.027
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.166
     - 0.166
     - 0.142
     - -0.024
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.648
     - 28.648
     - 28.565
     - -0.083
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.194
     - 0.194
     - 0.164
     - -0.030
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.359
     - 29.359
     - 29.341
     - -0.018
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.193
     - 0.193
     - 0.191
     - -0.003
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.156 *
     - 28.688
     - 28.616
     - -0.072
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.081
     - 0.081
     - 0.053
     - -0.029
   * - shift
     - fast
     - link
     - out
     - setup
     - 19.097
     - 19.097
     - 19.086
     - -0.010
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.153
     - 0.153
     - 0.153
     - -0.001
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.199
     - 29.199
     - 29.173
     - -0.026
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.175
     - 0.175
     - 0.146
     - -0.028
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.309
     - 29.309
     - 29.304
     - -0.005
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.196
     - 0.196
     - 0.190
     - -0.005
   * - shift
     - fast
     - resets
     - in
     - setup
     - 19.097
     - 19.097
     - 19.086
     - -0.010
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.145
     - 0.145
     - 0.119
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
     - 49,847
     - 0.00
     - identical
     - ``u_capture.stored_chip[28]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[236]$_DFF_PN0_/CLK``
     - 49,842
     - -410.2 to +0.3
   * - func
     - typ
     - 49,847
     - 0.00
     - identical
     - ``u_lane[3].u_lane.acc_q[4]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[75]$_DFF_PN0_/CLK``
     - 49,824
     - -277.1 to +1.2
   * - func
     - fast
     - 49,847
     - 0.00
     - identical
     - ``u_capture.g_slot[3].value0[10]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[240]$_DFF_PN0_/CLK``
     - 49,847
     - -209.2 to -0.1
   * - shift
     - slow
     - 49,854
     - 0.00
     - identical
     - ``u_capture.stored_chip[28]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[236]$_DFF_PN0_/CLK``
     - 49,849
     - -410.2 to +0.3
   * - shift
     - typ
     - 49,854
     - 0.00
     - identical
     - ``u_lane[3].u_lane.acc_q[4]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[75]$_DFF_PN0_/CLK``
     - 49,831
     - -277.2 to +1.2
   * - shift
     - fast
     - 49,854
     - 0.03
     - identical
     - ``u_capture.g_slot[3].value0[10]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[240]$_DFF_PN0_/CLK``
     - 49,854
     - -209.2 to -0.1

The 12 sessions took 1128 s together, the longest 112 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
