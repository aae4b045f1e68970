Hand-off constraints and their readback
=======================================

The hand-off used to carry ``constraints/func.sdc`` and ``shift.sdc`` as
copies. Both source the sign-off installation's helper and count every port
budget from a register of the block's built tree (``-reference_pin``), so a
chip-level timer without that installation could not read them, and at the
top the reference register's arrival would include the chip's tree.

``make handoff`` now writes ``func_<corner>.sdc`` and ``shift_<corner>.sdc``
for the slow, typical and fast corners with ``flow/handoff_constraints.tcl``.
The script reads the routed database and the hand-off SPEF of the corner,
runs the block's constraints with the clock tree marked as built, and
records every constraint that they run with its words substituted. Object
lists are written back as the queries that made them, and the comments and
blank lines of the source go with the constraint that follows them. Each
port delay that counts from a reference register is written against the
clock instead, plus the mean insertion delay of the flops for an input and
minus it for an output. The clock waveform is written out, and a last line
sets the two clocks as propagated. A source command that the script cannot
carry, such as a loop, stops it. Each file holds the clocks, uncertainty,
transition limits where the source has them, derates, case analysis,
driving cells and loads, port delays and the exceptions with their reasons.
On the constraints of ``2fe7c04`` the functional files hold 34 constraints
and the shift files 21. The constraints of ``525a27b``, which add two
transition limits to each mode, were also written without error (36 in the
functional file). ``flow/clock_insertion.tcl`` writes the insertion table of
``doc/integration.rst`` into ``clock_insertion.rst``.

.. list-table::
   :header-rows: 1

   * - Hand-off constraints
     - Before
     - After
   * - files
     - ``func.sdc``, ``shift.sdc``
     - ``func_slow.sdc`` to ``shift_fast.sdc``, six files
   * - needs the sign-off installation
     - yes
     - no
   * - port budgets count from
     - a register near the mean arrival, at its early or late arrival
     - the clock port, with the corner's mean insertion delay added to
       inputs and taken from outputs
   * - clocks
     - ideal until the flow propagates them
     - propagated in the file

From ``func_slow.sdc`` of the baseline layout (``2fe7c04``)::

    # clk_core 1.753 ns, clk_fab 1.931 ns
    set_input_delay -clock clk_core -max 5.553 [get_ports {smp_valid smp_ant0_* smp_ant1_*}]
    set_input_delay -clock clk_core -min 1.753 [get_ports {smp_valid smp_ant0_* smp_ant1_*}]
    set_output_delay -clock clk_core -max 1.647 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last}]
    set_output_delay -clock clk_core -min -1.753 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last}]
    set_max_delay 8.477 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]

Readback
--------

``make check-handoff`` reads every file back in fresh OpenSTA sessions, one
for each mode, corner and view, and reports the worst slack of
all paths from the inputs and to the outputs of each interface. The views
are the hand-off netlist with its SPEF, the same netlist and SPEF with the
block's own constraints, and, for the functional mode, the timing model of
the corner in a wrapper netlist. Every session times on-chip variation as
the sign-off does. ``scripts/handoff_compare.py`` then passes a row only if

* the hand-off and the block's own constraints agree within 2 ps once the
  reference shift (below) is taken out, and
* the model agrees with the netlist within 20 ps, where the worst path is
  not bounded by ``set_max_delay``.

The sign-off's figure for an interface is the worst of the paths in its
``sta.tsv`` that start at one of the interface's inputs or end at one of its
outputs. These figures are reported beside the readback and are not judged,
because the sign-off extracts with its own rules and reads another revision
of the cell library. All 141 rows passed. ``make check-handoff-bad`` lengthens
the sample budget of ``func_slow.sdc`` by 50 ps, and the comparison then
fails::

    FAIL func slow samples in max: hand-off 3.2219 ns, block constraints 3.1610 ns, reference shift +0.1103 ns, -0.0494 ns unexplained

The tables give the functional mode at the slow and fast corners, on the
baseline layout. The typical corner lies between them in every row, and
``build/layout/readback/readback.rst`` holds all rows. The max check holds
setup, recovery and the max-delay bounds, and the min check hold and
removal. The difference is the netlist readback less the sign-off figure.

Slow corner (1.08 V, 125 C):

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Netlist (ns)
     - Model (ns)
     - Sign-off (ns)
     - Difference (ns)
     - Reason
   * - samples in
     - max
     - +3.272
     - +3.275
     - +3.191
     - +0.081
     - reference +0.110, library and extraction -0.030, model +0.003
   * - samples in
     - min
     - +0.652
     - +0.648
     - +0.584
     - +0.068
     - reference +0.110, library and extraction -0.041, model -0.004
   * - soft symbols in
     - max
     - +2.238
     - +2.243
     - +2.267
     - -0.029
     - reference +0.110, library and extraction -0.140, model +0.005
   * - soft symbols in
     - min
     - +0.672
     - +0.659
     - +0.612
     - +0.060
     - reference +0.110, library and extraction -0.050, model -0.013
   * - soft symbols out
     - max
     - +3.719
     - +3.713
     - +3.842
     - -0.123
     - reference -0.110, library and extraction -0.012, model -0.006
   * - soft symbols out
     - min
     - +0.533
     - +0.538
     - +0.635
     - -0.103
     - reference -0.110, library and extraction +0.007, model +0.005
   * - command link in
     - max
     - +2.124
     - +2.124
     - +2.129
     - -0.005
     - reference +0.120, library and extraction -0.125, model +0.000
   * - command link in
     - min
     - +0.493
     - +0.493
     - +0.422
     - +0.071
     - reference +0.121, library and extraction -0.049, model -0.000
   * - command link out
     - max
     - +2.869
     - +2.870
     - +3.011
     - -0.142
     - reference -0.120, library and extraction -0.022, model +0.001
   * - command link out
     - min
     - +0.338
     - +0.339
     - +0.459
     - -0.121
     - reference -0.121, library and extraction -0.000, model +0.000
   * - scan ports in
     - max
     - +3.612
     - +4.783
     - +3.423
     - +0.189
     - reference +0.110, library and extraction +0.079, model +1.171, bound by set_max_delay
   * - scan ports in
     - min
     - +0.609
     - +0.603
     - +0.544
     - +0.065
     - reference +0.110, library and extraction -0.045, model -0.006
   * - scan ports out
     - max
     - +4.991
     - +4.984
     - +5.102
     - -0.111
     - reference -0.110, library and extraction -0.001, model -0.007
   * - scan ports out
     - min
     - +0.370
     - +0.376
     - +0.486
     - -0.116
     - reference -0.110, library and extraction -0.006, model +0.005
   * - resets in
     - max
     - +3.047
     - +4.614
     - +3.105
     - -0.058
     - reference +0.000, library and extraction -0.058, model +1.567, bound by set_max_delay
   * - resets in
     - min
     - none
     - none
     - none
     -
     - no path, hold is false on the reset pins

Fast corner (1.32 V, -40 C):

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Netlist (ns)
     - Model (ns)
     - Sign-off (ns)
     - Difference (ns)
     - Reason
   * - samples in
     - max
     - +3.946
     - +3.949
     - +3.907
     - +0.039
     - reference +0.047, library and extraction -0.007, model +0.003
   * - samples in
     - min
     - +0.249
     - +0.245
     - +0.223
     - +0.026
     - reference +0.047, library and extraction -0.021, model -0.004
   * - soft symbols in
     - max
     - +3.774
     - +3.777
     - +3.799
     - -0.025
     - reference +0.047, library and extraction -0.072, model +0.004
   * - soft symbols in
     - min
     - +0.239
     - +0.233
     - +0.220
     - +0.019
     - reference +0.047, library and extraction -0.028, model -0.006
   * - soft symbols out
     - max
     - +4.418
     - +4.413
     - +4.473
     - -0.055
     - reference -0.047, library and extraction -0.008, model -0.005
   * - soft symbols out
     - min
     - +0.155
     - +0.159
     - +0.202
     - -0.047
     - reference -0.047, library and extraction +0.001, model +0.004
   * - command link in
     - max
     - +3.675
     - +3.675
     - +3.678
     - -0.003
     - reference +0.053, library and extraction -0.057, model +0.000
   * - command link in
     - min
     - +0.152
     - +0.152
     - +0.124
     - +0.028
     - reference +0.053, library and extraction -0.025, model +0.000
   * - command link out
     - max
     - +3.983
     - +3.983
     - +4.044
     - -0.062
     - reference -0.053, library and extraction -0.008, model +0.000
   * - command link out
     - min
     - +0.102
     - +0.102
     - +0.156
     - -0.054
     - reference -0.053, library and extraction -0.001, model +0.000
   * - scan ports in
     - max
     - +5.212
     - +5.588
     - +5.070
     - +0.142
     - reference +0.047, library and extraction +0.095, model +0.375, bound by set_max_delay
   * - scan ports in
     - min
     - +0.188
     - +0.183
     - +0.164
     - +0.024
     - reference +0.047, library and extraction -0.023, model -0.005
   * - scan ports out
     - max
     - +5.680
     - +5.675
     - +5.728
     - -0.048
     - reference -0.047, library and extraction -0.002, model -0.005
   * - scan ports out
     - min
     - +0.121
     - +0.124
     - +0.176
     - -0.055
     - reference -0.047, library and extraction -0.008, model +0.004
   * - resets in
     - max
     - +6.361
     - +7.007
     - +6.371
     - -0.010
     - reference +0.000, library and extraction -0.010, model +0.646, bound by set_max_delay
   * - resets in
     - min
     - none
     - none
     - none
     -
     - no path, hold is false on the reset pins

The differences have four causes.

* Reference. The block's own constraints count a budget from the reference
  register's late arrival on the max side and its early arrival on the min
  side, which lie 0.110 ns (``clk_core``) and 0.120 ns (``clk_fab``) either
  side of the mean at the slow corner and 0.047 ns and 0.053 ns at the fast
  one. The hand-off counts from the mean, so its inputs gain and its outputs
  lose that much. A path from an input straight to an output, such as
  ``rst_fab_n`` to ``rpt_valid`` in shift mode, gains on one side and loses
  on the other.
* Library and extraction. The sign-off reads the platform's copy of the
  standard-cell Liberty (revision 0.1.3), where the flow, the models and the
  readback read the kit's (0.1.4), and it extracts with its own rules. On the
  path from ``sym_ready`` to ``u_finger.u_combine.g_entry[1].stored[9]``
  the block's constraints gave 2.123 ns with the sign-off's SPEF and the
  kit's Liberty, and 2.267 ns, the sign-off's figure, with the platform's.
  The mean insertion delay of ``clk_core`` at the slow corner is 1.811 ns
  with the sign-off's SPEF and the kit's Liberty, 1.812 ns with the
  platform's, and 1.754 ns with the hand-off SPEF and the platform's, so
  there the extraction makes the difference. The other rows of this column were not traced path by path.
* One path per endpoint. The sign-off keeps the worst path of each endpoint
  only. In shift mode the worst command-link input path ends at
  ``u_link.u_rpt_fifo.rd_empty``, where the sign-off keeps the path from
  ``rst_fab_n``, so its figure comes from another endpoint (1.156 ns higher
  at the slow corner and 0.483 ns at the fast one).
* Bound exceptions in the model. The reset pins, and the path from
  ``scan_in[2]`` to a ``clk_fab`` flop, are bounded by
  ``set_max_delay -ignore_clock_latency``. The model's arcs hold the capture
  clock's insertion delay, which the exception cannot take out, so the model
  reads 1.567 ns and 1.171 ns too well at the slow corner. Elsewhere the
  model is within 13 ps of the netlist.

The shift-mode rows show the same causes. Apart from the command-link
input above, their largest library and extraction terms are -0.141 ns (scan
inputs, min, slow) and -0.140 ns (``sym_ready``, max, slow).

Commands::

    make handoff check-handoff LAYOUT_CPUS=12-13 LAYOUT_THREADS=2 \
      -o build/layout/12_final.odb -o build/layout/final.def -o build/layout/revelstoke_each.gds

The build folder was a copy of the baseline run's, so ``-o`` kept make from
rebuilding the layout. On two cores the hand-off views took 35 s (each
constraint file 2 to 3 s and the insertion table 7 s), and the readback,
sixteen sessions with the bad case, 5 min 26 s.

Not checked
-----------

* The shift mode has no timing model, so its constraints were read with the
  netlist only.
* No chip top has read the files. The readback's wrapper stands in for one.
* The figures are from the layout of ``2fe7c04``. On the 4:1 layout of
  ``25f03d4``, ``make handoff check-handoff`` at ``f0f679d`` again found all
  141 rows in agreement. The mean ``clk_core`` insertion delay there is
  1.813 ns at the slow corner, the reference shift is again about 0.11 ns
  at the slow corner and 0.05 ns at the fast one, and the models read the
  bounded reset and scan paths up to 1.61 ns too well.

Release 3.2
-----------

The hand-off constraints, the models and the readback now read the
platform's copy of the cell library (revision 0.1.3), which the sign-off
reads, so the library part of the differences above is gone and what stays
is extraction. The means of the insertion delays moved by at most 1 ps.
The readback adds the test mode (``test_<corner>.sdc`` against the shift
constraints with ``scan_en`` left free), which the sign-off does not time,
and its model sessions moved into the pin-by-pin comparison of
``runs/handoff_models.rst``. ``make check-handoff`` found all 144 rows of
each hand-off in agreement, and the lengthened sample budget still fails::

    FAIL func slow samples in max: hand-off 3.1874 ns, block constraints 3.1475 ns, reference shift +0.0900 ns, -0.0501 ns unexplained
