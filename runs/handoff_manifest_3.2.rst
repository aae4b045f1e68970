Hand-off manifest of revelstoke_each
====================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``fccf504``,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 2.1
   * - ``bounds_fast.sdc``
     - 1,791
     - ``159cea1744686996d171d121036010257d28f5e376d710f55ff181030bfd6e96``
     - new (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``4be4a0b3ead21ae1f90711fcf9ec441e3bedb7997b84bac32de50bc6bdb7e816``
     - new (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``b88ddee9461aedefecb798bf0288c6d74e211fd0495c15c5902eafcb70bd2508``
     - new (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - new (2)
   * - ``clock_insertion.rst``
     - 1,512
     - ``40c067af782f5fa0473d794fb58d2f9420e373bf2aa3e86a88a9c155582906cb``
     - identical
   * - ``func_fast.sdc``
     - 3,925
     - ``312f76458a82e880510aa776cd497bd0b9fed2f7a37f1dc9d2813e034cbd5f9a``
     - changed (3)
   * - ``func_slow.sdc``
     - 3,925
     - ``7c79f4e9b549a8fc390ec6f25288193d5ef547ed747a77ca21e30e8e14fb27c1``
     - changed (3)
   * - ``func_typ.sdc``
     - 3,924
     - ``93b5b28aa5c377b8dea6b96eb191b0f9d7b5c79d79902bdafd1d5f639c2a3e75``
     - changed (3)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 56,433,572
     - ``453db581de23fd4640a8407dc563b3dcf1a49bc8d54db124183f9847a64076fb``
     - changed (4)
   * - ``revelstoke_each.lef``
     - 75,781
     - ``fc10621fa03ad22aa6a5a229e5fd22fbb1c85f9fd21fbe5b1967732d280b4950``
     - changed (5)
   * - ``revelstoke_each.v``
     - 5,520,858
     - ``e2bb5c24a73e8cad6b339eac5a613cce2fe19aaaccdb3bfa21c90c98cf58d2c4``
     - identical
   * - ``revelstoke_each_fast.lib``
     - 344,323
     - ``882080acdc655dea3a58a68299f0f82b646b578e2a239d367caf842db803e8be``
     - changed (6)
   * - ``revelstoke_each_fast.spef``
     - 59,713,319
     - ``093a97dd3c90f6607cb2cd4ae1d64230a3bfb5a4abc4cc94cdc1fae75cd9127b``
     - identical
   * - ``revelstoke_each_scan.txt``
     - 1,114
     - ``91e08033c7b7610090a66246c6bc7cb34d9d3bb32567b184a71561efa18279d0``
     - identical
   * - ``revelstoke_each_slow.lib``
     - 349,749
     - ``1abaf29f510ef3a9b42a8375466e40431c13e8ea067aad0b69a4313d6aa2a00c``
     - changed (6)
   * - ``revelstoke_each_slow.spef``
     - 59,713,319
     - ``8269fd7f5d549e035e4c1ad98eddb4d9b9ae19c2109df87e65ef461dbdb63e89``
     - identical
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_test_fast.lib``
     - 363,594
     - ``e7ae024e61cd5869d2753effc97c91da2c516f748fbd192586d347ad1ae078f1``
     - new (7)
   * - ``revelstoke_each_test_slow.lib``
     - 368,965
     - ``f32645c0c5604806d4fe46e46fcfb6fe9575542e31b6647ca532e5557c625ea2``
     - new (7)
   * - ``revelstoke_each_test_typ.lib``
     - 371,562
     - ``a95c94d1bba3ad3aa866384336c17f4f403e2b96585199df22abfe04e7509f72``
     - new (7)
   * - ``revelstoke_each_typ.lib``
     - 352,443
     - ``e1d2db18f4e07f787e2be98c566c07f3f3fbe730df6d5e5c273f838359a334e2``
     - changed (6)
   * - ``revelstoke_each_typ.spef``
     - 59,713,316
     - ``19369df5a5946cb56527e91311632d605b7ff9ed2fd10153a2427f852b7949aa``
     - identical
   * - ``shift_fast.sdc``
     - 2,636
     - ``476855842f5390b04a7aef48459d5667b0c0b7a701a477552bb7aaedbd1c4c4f``
     - changed (3)
   * - ``shift_slow.sdc``
     - 2,636
     - ``55cd31eb7d48b5faca3e88d5abe3348bab1464a83c3812078c286d8ebb2b0462``
     - changed (3)
   * - ``shift_typ.sdc``
     - 2,635
     - ``10230d7c4d0c733520e66a0ed3463674c64f3400124ec226b8d0b6aa35cd67fb``
     - changed (3)
   * - ``test_fast.sdc``
     - 2,644
     - ``c5d645b91d8685810bcdd031a0321caa7b67258ff09de0a839fdbb7a39f202d7``
     - new (8)
   * - ``test_slow.sdc``
     - 2,644
     - ``2fc79349904e7d0acd42fe32ed4253784bf88ce34aa813595cc98f92f08c8dcd``
     - new (8)
   * - ``test_typ.sdc``
     - 2,643
     - ``d223508abbd94c0998815edce2743aa687a65d70611e6a5219f39ff33259d0fb``
     - new (8)

Reasons
-------

1. Bound constraints, new. A pin whose paths set_max_delay bounds gets no arc
   in the timing models, and the chip times its bound on the block's netlist
   and parasitics with these constraints.
2. The script that times the bound constraints at the chip, new with them.
3. The sign-off's copy of the cell library (revision 0.1.3) is read where the
   earlier views read the kit's (0.1.4), which moves the mean insertion delays
   that the budgets count from.
4. The GDS holds the dates on which its library and cells were written. Its
   layers are compared below.
5. The abstract leaves TopMetal2 open over each supply pin and over its strips
   to the outline, grown by rule TM2.b (scripts/lef_supply_openings.py).
6. The functional timing models are written on the sign-off's copy of the cell
   library (revision 0.1.3), where the earlier views read the kit's (0.1.4),
   and a pin whose paths set_max_delay bounds gets no arc.
7. Timing models of the test mode, new. It holds scan_mode and leaves scan_en
   free, so that shift, capture and the paths from scan_en are all timed at the
   tester rate.
8. Hand-off constraints of the test mode at each corner, new with its timing
   models.

``revelstoke_each.gds`` against the GDS of release 2.1, layer by layer (shapes of the
whole hierarchy under the top cell):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Against release 2.1
   * - Activ.drawing
     - 1/0
     - identical
   * - GatPoly.drawing
     - 5/0
     - identical
   * - Cont.drawing
     - 6/0
     - identical
   * - Metal1.drawing
     - 8/0
     - identical
   * - Metal1.pin
     - 8/2
     - identical
   * - Metal1.text
     - 8/25
     - identical
   * - Metal1.res
     - 8/29
     - identical
   * - Metal2.drawing
     - 10/0
     - identical
   * - Metal2.pin
     - 10/2
     - identical
   * - Metal2.text
     - 10/25
     - identical
   * - Metal2.res
     - 10/29
     - identical
   * - pSD.drawing
     - 14/0
     - identical
   * - DigiBnd.drawing
     - 16/0
     - identical
   * - Via1.drawing
     - 19/0
     - identical
   * - SRAM.drawing
     - 25/0
     - identical
   * - Via2.drawing
     - 29/0
     - identical
   * - Metal3.drawing
     - 30/0
     - identical
   * - Metal3.pin
     - 30/2
     - identical
   * - Metal3.text
     - 30/25
     - identical
   * - Metal3.res
     - 30/29
     - identical
   * - NWell.drawing
     - 31/0
     - identical
   * - Via3.drawing
     - 49/0
     - identical
   * - Metal4.drawing
     - 50/0
     - identical
   * - Metal4.pin
     - 50/2
     - identical
   * - Metal4.text
     - 50/25
     - identical
   * - TEXT.drawing
     - 63/0
     - identical
   * - Via4.drawing
     - 66/0
     - identical
   * - Metal5.drawing
     - 67/0
     - identical
   * - Recog.diode
     - 99/31
     - identical
   * - TopVia1.drawing
     - 125/0
     - identical
   * - TopMetal1.drawing
     - 126/0
     - identical
   * - TopVia2.drawing
     - 133/0
     - identical
   * - TopMetal2.drawing
     - 134/0
     - identical
   * - TopMetal2.pin
     - 134/2
     - identical
   * - TopMetal2.text
     - 134/25
     - identical
   * - prBoundary.boundary
     - 189/4
     - identical
   * - not in the kit's layer list
     - 235/4
     - identical
