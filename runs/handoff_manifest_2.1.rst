Hand-off manifest
=================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``351ed1c``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 2.0
   * - ``clock_insertion.rst``
     - 1,512
     - ``40c067af782f5fa0473d794fb58d2f9420e373bf2aa3e86a88a9c155582906cb``
     - changed
   * - ``func_fast.sdc``
     - 3,925
     - ``c8b402683fd51d4236c53ac4889b86371f9bc648d5f1296f8f4e7f7d54cfd7da``
     - identical
   * - ``func_slow.sdc``
     - 3,925
     - ``fce8c13fc4d7834ff5974e9e2ddd79868265c714ab2a9b3c8dcac7ca891f8cb3``
     - changed
   * - ``func_typ.sdc``
     - 3,924
     - ``b4ac81540b0ece0ac0419d744bde803feedcb426383c31c515bd4fef76ff4254``
     - changed
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 56,433,572
     - ``1b85d66f0ff9841b8fdac9c69c1120a13b4125752d7312dcf4dffae61e42a93b``
     - changed
   * - ``revelstoke_each.lef``
     - 74,836
     - ``9132eef89a8253a7e6009eb00b4b171414379130121bc4b752c9e90d2b8a962f``
     - identical
   * - ``revelstoke_each.v``
     - 5,520,858
     - ``e2bb5c24a73e8cad6b339eac5a613cce2fe19aaaccdb3bfa21c90c98cf58d2c4``
     - changed
   * - ``revelstoke_each_fast.lib``
     - 350,880
     - ``67acbf92a3729c60f47e85ad9bbd6071e807d6aaefa3a5c2cacedb463b2d1e4f``
     - changed
   * - ``revelstoke_each_fast.spef``
     - 59,713,319
     - ``093a97dd3c90f6607cb2cd4ae1d64230a3bfb5a4abc4cc94cdc1fae75cd9127b``
     - changed
   * - ``revelstoke_each_scan.txt``
     - 1,114
     - ``91e08033c7b7610090a66246c6bc7cb34d9d3bb32567b184a71561efa18279d0``
     - identical
   * - ``revelstoke_each_slow.lib``
     - 355,193
     - ``526faadd798a95aad5eac2cfbc0f1a53eb748a1abb15b4c121a908e1ef64ab70``
     - changed
   * - ``revelstoke_each_slow.spef``
     - 59,713,319
     - ``8269fd7f5d549e035e4c1ad98eddb4d9b9ae19c2109df87e65ef461dbdb63e89``
     - changed
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_typ.lib``
     - 358,041
     - ``3e9e4165ea2135cd590c45f096894dff6c65285e72c0fcd896c6d21026c89dc4``
     - changed
   * - ``revelstoke_each_typ.spef``
     - 59,713,316
     - ``19369df5a5946cb56527e91311632d605b7ff9ed2fd10153a2427f852b7949aa``
     - changed
   * - ``shift_fast.sdc``
     - 2,636
     - ``d89efc013c5259c6dfb9d11c5e1b713f83635ab4645105bd196f942505398bfa``
     - identical
   * - ``shift_slow.sdc``
     - 2,636
     - ``bb7e3aac0a3a5d28469d2ffc446897f2bcb22353e893b22c74fbabba1d19ee94``
     - changed
   * - ``shift_typ.sdc``
     - 2,635
     - ``a67c9ec4c7ae47a7d7264f991824f3757e9b5ffaee0035e14c4ea0955021246e``
     - identical

``revelstoke_each.lef`` against the LEF of release 2.0: the outline, site, pins with
their shapes, layers and order are identical, the OBS section is
identical, and the pins' antenna figures are identical (0 of
1065 lines differ).

``revelstoke_each.gds`` against the GDS of release 2.0, layer by layer (shapes of the
whole hierarchy under the top cell):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Against release 2.0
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
     - changed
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
     - changed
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
     - changed
   * - SRAM.drawing
     - 25/0
     - identical
   * - Via2.drawing
     - 29/0
     - changed
   * - Metal3.drawing
     - 30/0
     - changed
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
     - changed
   * - Metal4.drawing
     - 50/0
     - changed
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
     - changed
   * - Metal5.drawing
     - 67/0
     - changed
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
