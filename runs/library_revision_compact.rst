Cell library revisions of revelstoke_each_compact
=================================================

Written by ``scripts/library_revision.py`` (``make library-revision-compact``)
from ``build/compact/revision`` and the sign-off run
``build/signoff/revelstoke_each_compact``, in a checkout of ``987eea7`` with
local changes.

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
     - 0.984
     - 0.984
     - 0.843
     - -0.141
   * - func
     - slow
     - hold
     - 0.283
     - 0.283
     - 0.241
     - -0.042
   * - func
     - typ
     - setup
     - 3.053
     - 3.053
     - 2.943
     - -0.110
   * - func
     - typ
     - hold
     - 0.162
     - 0.162
     - 0.129
     - -0.033
   * - func
     - fast
     - setup
     - 3.676
     - 3.676
     - 3.576
     - -0.100
   * - func
     - fast
     - hold
     - 0.088
     - 0.088
     - 0.058
     - -0.030
   * - shift
     - slow
     - setup
     - 18.184
     - 18.184
     - 18.142
     - -0.042
   * - shift
     - slow
     - hold
     - 0.283
     - 0.283
     - 0.241
     - -0.042
   * - shift
     - typ
     - setup
     - 18.768
     - 18.768
     - 18.736
     - -0.032
   * - shift
     - typ
     - hold
     - 0.162
     - 0.162
     - 0.129
     - -0.033
   * - shift
     - fast
     - setup
     - 19.094
     - 19.094
     - 19.069
     - -0.025
   * - shift
     - fast
     - hold
     - 0.088
     - 0.088
     - 0.058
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
     - 3.061
     - 3.061
     - 3.018
     - -0.043
   * - func
     - slow
     - samples
     - in
     - hold
     - 0.517
     - 0.517
     - 0.480
     - -0.037
   * - func
     - slow
     - symbols
     - in
     - setup
     - 1.920
     - 1.920
     - 1.779
     - -0.141
   * - func
     - slow
     - symbols
     - in
     - hold
     - 0.670
     - 0.670
     - 0.612
     - -0.057
   * - func
     - slow
     - symbols
     - out
     - setup
     - 3.792
     - 3.792
     - 3.786
     - -0.007
   * - func
     - slow
     - symbols
     - out
     - hold
     - 0.572
     - 0.572
     - 0.571
     - -0.001
   * - func
     - slow
     - link
     - in
     - setup
     - 2.699
     - 2.699
     - 2.638
     - -0.061
   * - func
     - slow
     - link
     - in
     - hold
     - 0.328
     - 0.328
     - 0.270
     - -0.058
   * - func
     - slow
     - link
     - out
     - setup
     - 2.550
     - 2.550
     - 2.463
     - -0.087
   * - func
     - slow
     - link
     - out
     - hold
     - 0.471
     - 0.471
     - 0.469
     - -0.002
   * - func
     - slow
     - scan
     - in
     - setup
     - 3.352
     - 3.352
     - 3.310
     - -0.042
   * - func
     - slow
     - scan
     - in
     - hold
     - 0.449
     - 0.449
     - 0.404
     - -0.044
   * - func
     - slow
     - scan
     - out
     - setup
     - 5.206
     - 5.206
     - 5.204
     - -0.002
   * - func
     - slow
     - scan
     - out
     - hold
     - 0.510
     - 0.510
     - 0.507
     - -0.003
   * - func
     - slow
     - resets
     - in
     - setup
     - 5.083
     - 5.083
     - 5.064
     - -0.020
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
     - 3.594
     - 3.594
     - 3.559
     - -0.034
   * - func
     - typ
     - samples
     - in
     - hold
     - 0.298
     - 0.298
     - 0.264
     - -0.034
   * - func
     - typ
     - symbols
     - in
     - setup
     - 3.053
     - 3.053
     - 2.943
     - -0.110
   * - func
     - typ
     - symbols
     - in
     - hold
     - 0.388
     - 0.388
     - 0.344
     - -0.043
   * - func
     - typ
     - symbols
     - out
     - setup
     - 4.199
     - 4.199
     - 4.195
     - -0.005
   * - func
     - typ
     - symbols
     - out
     - hold
     - 0.338
     - 0.338
     - 0.338
     - -0.000
   * - func
     - typ
     - link
     - in
     - setup
     - 3.504
     - 3.504
     - 3.458
     - -0.046
   * - func
     - typ
     - link
     - in
     - hold
     - 0.175
     - 0.175
     - 0.135
     - -0.040
   * - func
     - typ
     - link
     - out
     - setup
     - 3.373
     - 3.373
     - 3.310
     - -0.063
   * - func
     - typ
     - link
     - out
     - hold
     - 0.270
     - 0.270
     - 0.268
     - -0.002
   * - func
     - typ
     - scan
     - in
     - setup
     - 4.464
     - 4.464
     - 4.428
     - -0.036
   * - func
     - typ
     - scan
     - in
     - hold
     - 0.249
     - 0.249
     - 0.214
     - -0.036
   * - func
     - typ
     - scan
     - out
     - setup
     - 5.552
     - 5.552
     - 5.551
     - -0.001
   * - func
     - typ
     - scan
     - out
     - hold
     - 0.313
     - 0.313
     - 0.309
     - -0.003
   * - func
     - typ
     - resets
     - in
     - setup
     - 6.435
     - 6.435
     - 6.421
     - -0.014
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
     - 3.896
     - 3.896
     - 3.866
     - -0.030
   * - func
     - fast
     - samples
     - in
     - hold
     - 0.166
     - 0.166
     - 0.136
     - -0.030
   * - func
     - fast
     - symbols
     - in
     - setup
     - 3.676
     - 3.676
     - 3.576
     - -0.100
   * - func
     - fast
     - symbols
     - in
     - hold
     - 0.221
     - 0.221
     - 0.186
     - -0.036
   * - func
     - fast
     - symbols
     - out
     - setup
     - 4.430
     - 4.430
     - 4.428
     - -0.003
   * - func
     - fast
     - symbols
     - out
     - hold
     - 0.210
     - 0.210
     - 0.211
     - +0.001
   * - func
     - fast
     - link
     - in
     - setup
     - 3.937
     - 3.937
     - 3.902
     - -0.035
   * - func
     - fast
     - link
     - in
     - hold
     - 0.088
     - 0.088
     - 0.058
     - -0.030
   * - func
     - fast
     - link
     - out
     - setup
     - 3.839
     - 3.839
     - 3.782
     - -0.056
   * - func
     - fast
     - link
     - out
     - hold
     - 0.161
     - 0.161
     - 0.159
     - -0.002
   * - func
     - fast
     - scan
     - in
     - setup
     - 5.098
     - 5.098
     - 5.066
     - -0.032
   * - func
     - fast
     - scan
     - in
     - hold
     - 0.128
     - 0.128
     - 0.097
     - -0.031
   * - func
     - fast
     - scan
     - out
     - setup
     - 5.741
     - 5.741
     - 5.741
     - -0.000
   * - func
     - fast
     - scan
     - out
     - hold
     - 0.201
     - 0.201
     - 0.199
     - -0.002
   * - func
     - fast
     - resets
     - in
     - setup
     - 7.182
     - 7.182
     - 7.171
     - -0.011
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
     - 28.334
     - 28.334
     - 28.291
     - -0.043
   * - shift
     - slow
     - samples
     - in
     - hold
     - 0.517
     - 0.517
     - 0.480
     - -0.037
   * - shift
     - slow
     - symbols
     - in
     - setup
     - 26.793
     - 26.793
     - 26.652
     - -0.141
   * - shift
     - slow
     - symbols
     - in
     - hold
     - 0.670
     - 0.670
     - 0.612
     - -0.057
   * - shift
     - slow
     - symbols
     - out
     - setup
     - 28.665
     - 28.665
     - 28.659
     - -0.007
   * - shift
     - slow
     - symbols
     - out
     - hold
     - 0.572
     - 0.572
     - 0.571
     - -0.001
   * - shift
     - slow
     - link
     - in
     - setup
     - 28.309 *
     - 27.699
     - 27.638
     - -0.061
   * - shift
     - slow
     - link
     - in
     - hold
     - 0.328
     - 0.328
     - 0.270
     - -0.058
   * - shift
     - slow
     - link
     - out
     - setup
     - 18.184
     - 18.184
     - 18.142
     - -0.042
   * - shift
     - slow
     - link
     - out
     - hold
     - 0.471
     - 0.471
     - 0.469
     - -0.002
   * - shift
     - slow
     - scan
     - in
     - setup
     - 28.349
     - 28.349
     - 28.306
     - -0.043
   * - shift
     - slow
     - scan
     - in
     - hold
     - 0.449
     - 0.449
     - 0.404
     - -0.044
   * - shift
     - slow
     - scan
     - out
     - setup
     - 28.798
     - 28.798
     - 28.797
     - -0.002
   * - shift
     - slow
     - scan
     - out
     - hold
     - 0.511
     - 0.511
     - 0.507
     - -0.003
   * - shift
     - slow
     - resets
     - in
     - setup
     - 18.184
     - 18.184
     - 18.142
     - -0.042
   * - shift
     - slow
     - resets
     - in
     - hold
     - 0.435
     - 0.435
     - 0.388
     - -0.047
   * - shift
     - typ
     - samples
     - in
     - setup
     - 28.867
     - 28.867
     - 28.832
     - -0.034
   * - shift
     - typ
     - samples
     - in
     - hold
     - 0.298
     - 0.298
     - 0.264
     - -0.034
   * - shift
     - typ
     - symbols
     - in
     - setup
     - 27.926
     - 27.926
     - 27.816
     - -0.110
   * - shift
     - typ
     - symbols
     - in
     - hold
     - 0.388
     - 0.388
     - 0.344
     - -0.043
   * - shift
     - typ
     - symbols
     - out
     - setup
     - 29.072
     - 29.072
     - 29.068
     - -0.005
   * - shift
     - typ
     - symbols
     - out
     - hold
     - 0.338
     - 0.338
     - 0.338
     - -0.000
   * - shift
     - typ
     - link
     - in
     - setup
     - 28.845 *
     - 28.504
     - 28.458
     - -0.046
   * - shift
     - typ
     - link
     - in
     - hold
     - 0.175
     - 0.175
     - 0.135
     - -0.040
   * - shift
     - typ
     - link
     - out
     - setup
     - 18.768
     - 18.768
     - 18.736
     - -0.032
   * - shift
     - typ
     - link
     - out
     - hold
     - 0.270
     - 0.270
     - 0.268
     - -0.002
   * - shift
     - typ
     - scan
     - in
     - setup
     - 28.888
     - 28.888
     - 28.853
     - -0.035
   * - shift
     - typ
     - scan
     - in
     - hold
     - 0.249
     - 0.249
     - 0.214
     - -0.036
   * - shift
     - typ
     - scan
     - out
     - setup
     - 29.144
     - 29.144
     - 29.143
     - -0.001
   * - shift
     - typ
     - scan
     - out
     - hold
     - 0.313
     - 0.313
     - 0.309
     - -0.003
   * - shift
     - typ
     - resets
     - in
     - setup
     - 18.768
     - 18.768
     - 18.736
     - -0.032
   * - shift
     - typ
     - resets
     - in
     - hold
     - 0.246
     - 0.246
     - 0.212
     - -0.033
   * - shift
     - fast
     - samples
     - in
     - setup
     - 29.169
     - 29.169
     - 29.139
     - -0.030
   * - shift
     - fast
     - samples
     - in
     - hold
     - 0.166
     - 0.166
     - 0.136
     - -0.030
   * - shift
     - fast
     - symbols
     - in
     - setup
     - 28.549
     - 28.549
     - 28.449
     - -0.100
   * - shift
     - fast
     - symbols
     - in
     - hold
     - 0.221
     - 0.221
     - 0.186
     - -0.036
   * - shift
     - fast
     - symbols
     - out
     - setup
     - 29.303
     - 29.303
     - 29.301
     - -0.003
   * - shift
     - fast
     - symbols
     - out
     - hold
     - 0.210
     - 0.210
     - 0.211
     - +0.001
   * - shift
     - fast
     - link
     - in
     - setup
     - 29.150 *
     - 28.937
     - 28.902
     - -0.035
   * - shift
     - fast
     - link
     - in
     - hold
     - 0.088
     - 0.088
     - 0.058
     - -0.030
   * - shift
     - fast
     - link
     - out
     - setup
     - 19.094
     - 19.094
     - 19.069
     - -0.025
   * - shift
     - fast
     - link
     - out
     - hold
     - 0.161
     - 0.161
     - 0.159
     - -0.002
   * - shift
     - fast
     - scan
     - in
     - setup
     - 29.194
     - 29.194
     - 29.163
     - -0.031
   * - shift
     - fast
     - scan
     - in
     - hold
     - 0.128
     - 0.128
     - 0.097
     - -0.031
   * - shift
     - fast
     - scan
     - out
     - setup
     - 29.333
     - 29.333
     - 29.333
     - -0.000
   * - shift
     - fast
     - scan
     - out
     - hold
     - 0.201
     - 0.201
     - 0.199
     - -0.002
   * - shift
     - fast
     - resets
     - in
     - setup
     - 19.094
     - 19.094
     - 19.069
     - -0.025
   * - shift
     - fast
     - resets
     - in
     - hold
     - 0.149
     - 0.149
     - 0.124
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
     - 50,034
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[47]$_DFF_PN0_/CLK``, ``u_peak.top_offset[23]$_DFFE_PP0P_/CLK``
     - 50,034
     - -431.3 to -0.5
   * - func
     - typ
     - 50,034
     - 0.00
     - identical
     - ``u_finger.g_bank[3].entry_pilot_i[16]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[196]$_DFF_PN0_/CLK``
     - 50,032
     - -288.8 to +0.1
   * - func
     - fast
     - 50,034
     - 0.00
     - identical
     - ``u_energy.write_data[15]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[64]$_DFF_PN0_/CLK``
     - 50,012
     - -213.3 to +1.0
   * - shift
     - slow
     - 50,040
     - 0.00
     - identical
     - ``u_link.u_cmd_fifo.words[47]$_DFF_PN0_/CLK``, ``u_peak.top_offset[23]$_DFFE_PP0P_/CLK``
     - 50,040
     - -431.3 to -0.5
   * - shift
     - typ
     - 50,040
     - 0.00
     - identical
     - ``u_finger.g_bank[3].entry_pilot_i[16]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[196]$_DFF_PN0_/CLK``
     - 50,038
     - -288.8 to +0.1
   * - shift
     - fast
     - 50,040
     - 0.00
     - identical
     - ``u_energy.write_data[15]$_DFF_PP0_/CLK``, ``u_link.u_cmd_fifo.words[64]$_DFF_PN0_/CLK``
     - 50,018
     - -213.3 to +1.0

The 12 sessions took 268 s together, the longest 29 s.

The platform sessions reproduce the sign-off within 3 ps.

No slack is negative on the kit's revision.
