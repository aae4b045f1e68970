Cell library revisions of revelstoke_each
=========================================

Written by ``scripts/library_revision.py`` (``make library-revision``) from
``build/revision`` and the sign-off run ``build/signoff/revelstoke_each``, in a
checkout of ``987eea7`` with local changes.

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
     - 0.940
     - 0.940
     - 0.816
     - -0.123
   * - func
     - slow
     - hold
     - 0.284
     - 0.284
     - 0.237
     - -0.047
   * - func
     - typ
     - setup
     - 3.091
     - 3.091
     - 2.976
     - -0.116
   * - func
     - typ
     - hold
     - 0.118
     - 0.118
     - 0.081
     - -0.037
   * - func
     - fast
     - setup
     - 3.690
     - 3.690
     - 3.591
     - -0.100
   * - func
     - fast
     - hold
     - 0.030
     - 0.030
     - 0.003
     - -0.028
   * - shift
     - slow
     - setup
     - 18.343
     - 18.343
     - 18.310
     - -0.032
   * - shift
     - slow
     - hold
     - 0.284
     - 0.284
     - 0.237
     - -0.047
   * - shift
     - typ
     - setup
     - 18.868
     - 18.868
     - 18.845
     - -0.023
   * - shift
     - typ
     - hold
     - 0.118
     - 0.118
     - 0.081
     - -0.037
   * - shift
     - fast
     - setup
     - 19.170
     - 19.170
     - 19.153
     - -0.017
   * - shift
     - fast
     - hold
     - 0.030
     - 0.030
     - 0.003
     - -0.028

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
     - 3.194
     - 3.194
     - 3.148
     - -0.046
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.467
     - 0.467
     - 0.426
     - -0.041
   * - func
     - slow
     - symbols
     - in
     - setup
     - 1.964
     - 1.964
     - 1.802
     - -0.162
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.709
     - 0.709
     - 0.651
     - -0.058
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.904
     - 3.904
     - 3.902
     - -0.002
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.645
     - 0.645
     - 0.644
     - -0.001
   * - func
     - slow
     - link
     - in
     - setup
     - 2.743
     - 2.743
     - 2.678
     - -0.065
   * - func
     - slow
     - link
     - in
     - hold
     - 0.284
     - 0.284
     - 0.237
     - -0.047
   * - func
     - slow
     - link
     - out
     - setup
     - 2.578
     - 2.578
     - 2.490
     - -0.089
   * - func
     - slow
     - link
     - out
     - hold
     - 0.468
     - 0.468
     - 0.464
     - -0.004
   * - func
     - slow
     - scan
     - in
     - setup
     - 3.354
     - 3.354
     - 3.314
     - -0.041
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.318
     - 0.318
     - 0.272
     - -0.046
   * - func
     - slow
     - scan
     - out
     - setup
     - 5.064
     - 5.064
     - 5.063
     - -0.001
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.642
     - 0.642
     - 0.637
     - -0.004
   * - func
     - slow
     - resets
     - in
     - setup
     - 2.300
     - 2.300
     - 2.260
     - -0.040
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
     - 3.670
     - 3.670
     - 3.633
     - -0.038
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.259
     - 0.259
     - 0.225
     - -0.035
   * - func
     - typ
     - symbols
     - in
     - setup
     - 3.091
     - 3.091
     - 2.976
     - -0.116
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.404
     - 0.404
     - 0.360
     - -0.045
   * - func
     - typ
     - symbols
     - out
     - setup
     - 4.256
     - 4.256
     - 4.254
     - -0.002
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.388
     - 0.388
     - 0.387
     - -0.001
   * - func
     - typ
     - link
     - in
     - setup
     - 3.522
     - 3.522
     - 3.476
     - -0.047
   * - func
     - typ
     - link
     - in
     - hold
     - 0.157
     - 0.157
     - 0.123
     - -0.034
   * - func
     - typ
     - link
     - out
     - setup
     - 3.372
     - 3.372
     - 3.322
     - -0.050
   * - func
     - typ
     - link
     - out
     - hold
     - 0.270
     - 0.270
     - 0.267
     - -0.003
   * - func
     - typ
     - scan
     - in
     - setup
     - 4.468
     - 4.468
     - 4.434
     - -0.035
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.154
     - 0.154
     - 0.117
     - -0.037
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.462
     - 5.462
     - 5.461
     - -0.001
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.381
     - 0.381
     - 0.378
     - -0.003
   * - func
     - typ
     - resets
     - in
     - setup
     - 4.732
     - 4.732
     - 4.703
     - -0.029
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
     - 3.937
     - 3.937
     - 3.907
     - -0.031
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.150
     - 0.150
     - 0.121
     - -0.029
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.690
     - 3.690
     - 3.591
     - -0.100
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.228
     - 0.228
     - 0.193
     - -0.035
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.453
     - 4.453
     - 4.451
     - -0.002
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.237
     - 0.237
     - 0.235
     - -0.001
   * - func
     - fast
     - link
     - in
     - setup
     - 3.957
     - 3.957
     - 3.922
     - -0.035
   * - func
     - fast
     - link
     - in
     - hold
     - 0.080
     - 0.080
     - 0.054
     - -0.025
   * - func
     - fast
     - link
     - out
     - setup
     - 3.847
     - 3.847
     - 3.797
     - -0.050
   * - func
     - fast
     - link
     - out
     - hold
     - 0.162
     - 0.162
     - 0.161
     - -0.002
   * - func
     - fast
     - scan
     - in
     - setup
     - 5.094
     - 5.094
     - 5.064
     - -0.030
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.060
     - 0.060
     - 0.029
     - -0.030
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.684
     - 5.684
     - 5.683
     - -0.001
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.235
     - 0.235
     - 0.233
     - -0.002
   * - func
     - fast
     - resets
     - in
     - setup
     - 6.046
     - 6.046
     - 6.025
     - -0.020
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
     - 28.467
     - 28.467
     - 28.421
     - -0.046
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.467
     - 0.467
     - 0.426
     - -0.041
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 26.837
     - 26.837
     - 26.675
     - -0.162
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.709
     - 0.709
     - 0.651
     - -0.058
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.776
     - 28.776
     - 28.775
     - -0.002
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.645
     - 0.645
     - 0.644
     - -0.001
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.226 *
     - 27.743
     - 27.678
     - -0.065
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.284
     - 0.284
     - 0.237
     - -0.047
   * - shift
     - slow
     - link
     - out
     - setup
     - 18.343
     - 18.343
     - 18.310
     - -0.032
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.468
     - 0.468
     - 0.464
     - -0.004
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.464
     - 28.464
     - 28.418
     - -0.047
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.318
     - 0.318
     - 0.272
     - -0.046
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.656
     - 28.656
     - 28.655
     - -0.001
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.642
     - 0.642
     - 0.637
     - -0.004
   * - shift
     - slow
     - resets
     - in
     - setup
     - 18.343
     - 18.343
     - 18.310
     - -0.032
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.414
     - 0.414
     - 0.371
     - -0.043
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.943
     - 28.943
     - 28.906
     - -0.038
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.259
     - 0.259
     - 0.225
     - -0.035
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 27.964
     - 27.964
     - 27.849
     - -0.116
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.404
     - 0.404
     - 0.360
     - -0.045
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.129
     - 29.129
     - 29.127
     - -0.002
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.388
     - 0.388
     - 0.387
     - -0.001
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.821 *
     - 28.522
     - 28.476
     - -0.047
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.157
     - 0.157
     - 0.123
     - -0.034
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.868
     - 18.868
     - 18.845
     - -0.023
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.270
     - 0.270
     - 0.267
     - -0.003
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.922
     - 28.922
     - 28.872
     - -0.050
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.154
     - 0.154
     - 0.117
     - -0.037
   * - shift
     - typ
     - scan
     - out
     - setup
     - 29.054
     - 29.054
     - 29.054
     - -0.001
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.381
     - 0.381
     - 0.378
     - -0.003
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.868
     - 18.868
     - 18.845
     - -0.023
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.228
     - 0.228
     - 0.196
     - -0.032
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.210
     - 29.210
     - 29.180
     - -0.031
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.150
     - 0.150
     - 0.121
     - -0.029
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.563
     - 28.563
     - 28.464
     - -0.100
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.228
     - 0.228
     - 0.193
     - -0.035
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.326
     - 29.326
     - 29.324
     - -0.002
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.237
     - 0.237
     - 0.235
     - -0.001
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.148 *
     - 28.957
     - 28.922
     - -0.035
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.080
     - 0.080
     - 0.054
     - -0.025
   * - shift
     - fast
     - link
     - out
     - setup
     - 19.170
     - 19.170
     - 19.153
     - -0.017
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.162
     - 0.162
     - 0.161
     - -0.002
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.179
     - 29.179
     - 29.138
     - -0.041
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.060
     - 0.060
     - 0.029
     - -0.030
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.276
     - 29.276
     - 29.275
     - -0.001
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.235
     - 0.235
     - 0.233
     - -0.002
   * - shift
     - fast
     - resets
     - in
     - setup
     - 19.170
     - 19.170
     - 19.153
     - -0.017
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.133
     - 0.133
     - 0.109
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
     - 49,928
     - 0.00
     - identical
     - ``u_link.rpt_data[27]$_DFF_PN0_/CLK``, ``u_search.handoff_attempt[37]$_DFF_PP0_/CLK``
     - 49,928
     - -420.3 to -0.3
   * - func
     - typ
     - 49,928
     - 0.00
     - identical
     - ``u_link.rpt_data[27]$_DFF_PN0_/CLK``, ``u_search.bcast_chip0[27]$_DFF_PP0_/CLK``
     - 49,928
     - -280.1 to -0.5
   * - func
     - fast
     - 49,928
     - 0.00
     - identical
     - ``u_lane[11].u_lane.sample_i[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[120]$_DFF_PN0_/CLK``
     - 49,928
     - -203.0 to -0.8
   * - shift
     - slow
     - 49,934
     - 0.00
     - identical
     - ``u_link.rpt_data[27]$_DFF_PN0_/CLK``, ``u_search.handoff_attempt[37]$_DFF_PP0_/CLK``
     - 49,934
     - -420.3 to -0.3
   * - shift
     - typ
     - 49,934
     - 0.00
     - identical
     - ``u_link.rpt_data[27]$_DFF_PN0_/CLK``, ``u_search.bcast_chip0[27]$_DFF_PP0_/CLK``
     - 49,934
     - -280.1 to -0.5
   * - shift
     - fast
     - 49,934
     - 0.00
     - identical
     - ``u_lane[11].u_lane.sample_i[2]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[120]$_DFF_PN0_/CLK``
     - 49,934
     - -203.0 to -0.8

The 12 sessions took 312 s together, the longest 33 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
