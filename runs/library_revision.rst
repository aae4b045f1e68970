Cell library revisions of revelstoke_each
=========================================

Written by ``scripts/library_revision.py`` (``make library-revision``) from
``build/revision`` and the sign-off run ``build/signoff/revelstoke_each``, in a
checkout of ``ee4e9e0`` with local changes.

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
     - 1.004
     - 1.004
     - 0.719
     - -0.285
   * - func
     - slow
     - hold
     - 0.307
     - 0.307
     - 0.257
     - -0.049
   * - func
     - typ
     - setup
     - 3.070
     - 3.070
     - 2.959
     - -0.111
   * - func
     - typ
     - hold
     - 0.166
     - 0.166
     - 0.130
     - -0.036
   * - func
     - fast
     - setup
     - 3.680
     - 3.680
     - 3.588
     - -0.093
   * - func
     - fast
     - hold
     - 0.083
     - 0.083
     - 0.056
     - -0.027
   * - shift
     - slow
     - setup
     - 17.763
     - 17.763
     - 17.712
     - -0.050
   * - shift
     - slow
     - hold
     - 0.307
     - 0.307
     - 0.257
     - -0.049
   * - shift
     - typ
     - setup
     - 18.512
     - 18.512
     - 18.474
     - -0.039
   * - shift
     - typ
     - hold
     - 0.165
     - 0.165
     - 0.130
     - -0.035
   * - shift
     - fast
     - setup
     - 18.945
     - 18.945
     - 18.916
     - -0.030
   * - shift
     - fast
     - hold
     - 0.083
     - 0.083
     - 0.056
     - -0.027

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
     - 3.122
     - 3.122
     - 3.076
     - -0.046
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.644
     - 0.644
     - 0.598
     - -0.046
   * - func
     - slow
     - symbols
     - in
     - setup
     - 1.951
     - 1.951
     - 1.806
     - -0.145
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.750
     - 0.750
     - 0.692
     - -0.058
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.889
     - 3.889
     - 3.874
     - -0.015
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.494
     - 0.494
     - 0.493
     - -0.000
   * - func
     - slow
     - link
     - in
     - setup
     - 2.594
     - 2.594
     - 2.532
     - -0.063
   * - func
     - slow
     - link
     - in
     - hold
     - 0.307
     - 0.307
     - 0.257
     - -0.049
   * - func
     - slow
     - link
     - out
     - setup
     - 2.384
     - 2.384
     - 2.290
     - -0.094
   * - func
     - slow
     - link
     - out
     - hold
     - 0.479
     - 0.479
     - 0.475
     - -0.003
   * - func
     - slow
     - scan
     - in
     - setup
     - 3.225
     - 3.225
     - 3.183
     - -0.041
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.656
     - 0.656
     - 0.612
     - -0.044
   * - func
     - slow
     - scan
     - out
     - setup
     - 4.905
     - 4.905
     - 4.906
     - +0.001
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.566
     - 0.566
     - 0.563
     - -0.003
   * - func
     - slow
     - resets
     - in
     - setup
     - 2.685
     - 2.685
     - 2.645
     - -0.039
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
     - 3.627
     - 3.627
     - 3.590
     - -0.037
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.368
     - 0.368
     - 0.331
     - -0.037
   * - func
     - typ
     - symbols
     - in
     - setup
     - 3.070
     - 3.070
     - 2.959
     - -0.111
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.436
     - 0.436
     - 0.392
     - -0.043
   * - func
     - typ
     - symbols
     - out
     - setup
     - 4.251
     - 4.251
     - 4.240
     - -0.011
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.286
     - 0.286
     - 0.286
     - -0.000
   * - func
     - typ
     - link
     - in
     - setup
     - 3.442
     - 3.442
     - 3.397
     - -0.045
   * - func
     - typ
     - link
     - in
     - hold
     - 0.166
     - 0.166
     - 0.130
     - -0.036
   * - func
     - typ
     - link
     - out
     - setup
     - 3.262
     - 3.262
     - 3.194
     - -0.068
   * - func
     - typ
     - link
     - out
     - hold
     - 0.273
     - 0.273
     - 0.271
     - -0.002
   * - func
     - typ
     - scan
     - in
     - setup
     - 4.392
     - 4.392
     - 4.357
     - -0.035
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.378
     - 0.378
     - 0.343
     - -0.035
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.391
     - 5.391
     - 5.392
     - +0.001
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.334
     - 0.334
     - 0.330
     - -0.004
   * - func
     - typ
     - resets
     - in
     - setup
     - 5.020
     - 5.020
     - 4.993
     - -0.027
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
     - 3.917
     - 3.917
     - 3.886
     - -0.031
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.214
     - 0.214
     - 0.183
     - -0.031
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.680
     - 3.680
     - 3.588
     - -0.093
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.248
     - 0.248
     - 0.214
     - -0.034
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.457
     - 4.457
     - 4.451
     - -0.006
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.171
     - 0.171
     - 0.171
     - -0.000
   * - func
     - fast
     - link
     - in
     - setup
     - 3.910
     - 3.910
     - 3.877
     - -0.033
   * - func
     - fast
     - link
     - in
     - hold
     - 0.083
     - 0.083
     - 0.056
     - -0.027
   * - func
     - fast
     - link
     - out
     - setup
     - 3.765
     - 3.765
     - 3.707
     - -0.058
   * - func
     - fast
     - link
     - out
     - hold
     - 0.160
     - 0.160
     - 0.159
     - -0.001
   * - func
     - fast
     - scan
     - in
     - setup
     - 5.050
     - 5.050
     - 5.019
     - -0.031
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.218
     - 0.218
     - 0.186
     - -0.031
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.666
     - 5.666
     - 5.667
     - +0.001
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.207
     - 0.207
     - 0.204
     - -0.003
   * - func
     - fast
     - resets
     - in
     - setup
     - 6.297
     - 6.297
     - 6.277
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
     - 28.395
     - 28.395
     - 28.349
     - -0.046
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.644
     - 0.644
     - 0.598
     - -0.046
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 26.824
     - 26.824
     - 26.679
     - -0.145
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.750
     - 0.750
     - 0.692
     - -0.058
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.762
     - 28.762
     - 28.747
     - -0.015
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.493
     - 0.493
     - 0.493
     - -0.000
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.314 *
     - 27.594
     - 27.532
     - -0.063
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.307
     - 0.307
     - 0.257
     - -0.049
   * - shift
     - slow
     - link
     - out
     - setup
     - 17.763
     - 17.763
     - 17.712
     - -0.050
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.479
     - 0.479
     - 0.475
     - -0.003
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.275
     - 28.275
     - 28.226
     - -0.049
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.543
     - 0.543
     - 0.483
     - -0.060
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.497
     - 28.497
     - 28.499
     - +0.001
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.566
     - 0.566
     - 0.563
     - -0.003
   * - shift
     - slow
     - resets
     - in
     - setup
     - 17.763
     - 17.763
     - 17.712
     - -0.050
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.326
     - 0.326
     - 0.279
     - -0.047
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.900
     - 28.900
     - 28.863
     - -0.037
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.368
     - 0.368
     - 0.331
     - -0.037
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 27.943
     - 27.943
     - 27.832
     - -0.111
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.436
     - 0.436
     - 0.392
     - -0.043
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.124
     - 29.124
     - 29.113
     - -0.011
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.286
     - 0.286
     - 0.286
     - -0.000
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.851 *
     - 28.442
     - 28.397
     - -0.045
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.166
     - 0.166
     - 0.130
     - -0.036
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.512
     - 18.512
     - 18.474
     - -0.039
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.273
     - 0.273
     - 0.271
     - -0.002
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.827
     - 28.827
     - 28.787
     - -0.040
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.340
     - 0.340
     - 0.296
     - -0.044
   * - shift
     - typ
     - scan
     - out
     - setup
     - 28.983
     - 28.983
     - 28.984
     - +0.001
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.334
     - 0.334
     - 0.330
     - -0.004
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.512
     - 18.512
     - 18.474
     - -0.039
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.165
     - 0.165
     - 0.130
     - -0.035
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.190
     - 29.190
     - 29.159
     - -0.031
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.214
     - 0.214
     - 0.183
     - -0.031
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.553
     - 28.553
     - 28.461
     - -0.093
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.248
     - 0.248
     - 0.214
     - -0.034
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.330
     - 29.330
     - 29.324
     - -0.006
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.171
     - 0.171
     - 0.171
     - -0.000
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.153 *
     - 28.910
     - 28.877
     - -0.033
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.083
     - 0.083
     - 0.056
     - -0.027
   * - shift
     - fast
     - link
     - out
     - setup
     - 18.945
     - 18.945
     - 18.916
     - -0.030
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.160
     - 0.160
     - 0.159
     - -0.001
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.140
     - 29.140
     - 29.106
     - -0.033
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.200
     - 0.200
     - 0.168
     - -0.031
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.258
     - 29.258
     - 29.259
     - +0.001
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.207
     - 0.207
     - 0.204
     - -0.003
   * - shift
     - fast
     - resets
     - in
     - setup
     - 18.945
     - 18.945
     - 18.916
     - -0.030
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.086
     - 0.086
     - 0.060
     - -0.026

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
     - 49,951
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[209]$_DFF_PN0_/CLK``, ``u_peak.attempt[46]$_DFF_PP0_/CLK``
     - 49,947
     - -419.3 to +2.0
   * - func
     - typ
     - 49,951
     - 0.00
     - identical
     - ``u_energy.i_outer[9]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[210]$_DFF_PN0_/CLK``
     - 49,947
     - -283.3 to +1.0
   * - func
     - fast
     - 49,951
     - 0.00
     - identical
     - ``u_lane[4].u_lane.dump_q_out[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[223]$_DFF_PN0_/CLK``
     - 49,946
     - -217.5 to +1.1
   * - shift
     - slow
     - 49,958
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[209]$_DFF_PN0_/CLK``, ``u_peak.attempt[46]$_DFF_PP0_/CLK``
     - 49,954
     - -419.3 to +2.0
   * - shift
     - typ
     - 49,958
     - 0.00
     - identical
     - ``u_energy.i_outer[9]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[210]$_DFF_PN0_/CLK``
     - 49,954
     - -283.3 to +1.0
   * - shift
     - fast
     - 49,958
     - 0.00
     - identical
     - ``u_lane[4].u_lane.dump_q_out[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[223]$_DFF_PN0_/CLK``
     - 49,953
     - -217.5 to +1.1

The 12 sessions took 435 s together, the longest 50 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
