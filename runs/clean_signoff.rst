Sign-off from a clean checkout
==============================

``make signoff`` ran from a fresh clone of commit ``1de8109``, with an empty
build folder, and took 24 min 13 s. It synthesized the RTL, ran every layout
stage to the merged GDS, ran the whole sign-off and then the project's own
checks. The sign-off ends SIGNOFF OPEN: 28 checks pass, and the only open
item is the all-modules mutant bar, which stands in ``tb/pending``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      18 of 18 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN revelstoke_each (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.906 / +3.105 / +3.714 ns
   * - hold slack, func, fast / typical / slow
     - +0.099 / +0.171 / +0.283 ns
   * - setup slack, shift, slow
     - +15.943 ns
   * - hold slack, shift, fast
     - +0.099 ns
   * - clock skew (sign-off, between related registers)
     - 0.244 ns
   * - ``clk_core`` skew over every sink, SRAM clock pins included
     - 0.345 ns slow, 0.159 ns fast (``make check-skew``)
   * - port skew
     - 0.141 ns
   * - clock slew at the registers, typical
     - 72 ps
   * - static IR drop
     - 0.069% (0.83 mV), with every TopMetal2 pin fed
   * - DRC, router violations, antenna
     - 0, 0, 0 (extra rules and density not run)
   * - power on the workload
     - 17.84 mW (clock 5.05, SRAMs 2.82)
   * - cells
     - 30,660 logic cells, 31,726 synthesized, 39,419 placed with fill aside
   * - area
     - cells 824,298 um2, SRAMs 459,645 um2, core 2,321,100 um2, utilization 55.3%
   * - mutants
     - 25 of 30 over all modules, 18 of 20 in control logic
   * - coverage
     - 99.8% of lines, 99.5% of branches
   * - segment cycles on the workload
     - 14,924 (1.025 times 262,144 / 18)

The scan-shift check passed on all eight chains of the routed netlist, the
reset check found no unknown control output in either release order on the
RTL and the synthesized netlist, and the floorplan check passed on the final
layout. Each of these first failed on its faulty copy, as its target
requires.

The kit's extra DRC rules, which the configuration leaves out at this size,
were then run once on the same GDS by a copy of the configuration with
``extra_rules = true`` and ``--only drc``. They found nothing, in 68 min::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 4102 s

The lock check printed N/A in the clone, which had no locked limits beside
it. The density rules and the stricter antenna deck were not run, and the IR
figure is a lower bound until the chip's bump or strap feed points are
known.
