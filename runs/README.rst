Runs
====

Each row is one run that decided something. Slack figures are at the slow
corner for setup and the fast corner for hold, in ns. The record of each run
is the file named in its first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synthesis.rst`` (16 lanes)
     - before ``17b09e7``
     - synthesis, placement
     - +0.87
     - 0
     - +0.10
     - not run
     - not run
     - 605,149
   * - ``placement.rst`` (18 lanes)
     - ``bb02555``
     - placement
     - +0.828
     - 0
     - +0.100
     - not run
     - not run
     - 623,344 (synthesis)
   * - ``first_pass.rst`` (18 lanes)
     - after ``8b96c66``
     - GDS, full sign-off
     - +0.906
     - 0
     - +0.099
     - 0
     - 0
     - 824,298
   * - ``clean_signoff.rst`` (18 lanes)
     - ``1de8109``
     - GDS, full sign-off, own checks
     - +0.906
     - 0
     - +0.099
     - 0
     - 0
     - 824,298
