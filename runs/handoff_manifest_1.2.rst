Hand-off manifest
=================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``280617b``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 1.1
   * - ``clock_insertion.rst``
     - 1,512
     - ``5c452f5ff31d4d5e415cb4cc3bbf3c330c99ddea3d555b4573c5e0f30aae194c``
     - identical
   * - ``func_fast.sdc``
     - 3,925
     - ``695e82cb207f11e3bd00b8e2ffcd344441084ac9eb89674016e244ebab1162fb``
     - identical
   * - ``func_slow.sdc``
     - 3,925
     - ``973a9642a854539418c6a166f1e36918ba0d255993c8252340e60fc3dd9b38c3``
     - identical
   * - ``func_typ.sdc``
     - 3,924
     - ``5e8f516d16e45519089171e7e22274c028eb03273829ad2edebf3ce76ed88df4``
     - identical
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 56,012,992
     - ``8344df349a18e35a545fad0515fae2cffb07e5b5d1314b90795d5064208d1330``
     - changed
   * - ``revelstoke_each.lef``
     - 73,284
     - ``8a663045a652d7973ddc8a980a25ffa3962133ddbe92bf3e86506c1289f58b5f``
     - identical
   * - ``revelstoke_each.v``
     - 5,468,369
     - ``2336c431d6973f1a9bb47fedff02b7dc71cadbc678597768ab4bfb093b573d4c``
     - identical
   * - ``revelstoke_each_fast.lib``
     - 352,403
     - ``b1df2ad8c6df6cc2649f40a2db94641e568749440f4e845855c88ace6cd08650``
     - identical
   * - ``revelstoke_each_fast.spef``
     - 59,101,076
     - ``4ece74035bfc4cc96cfc23f071124c9d482910d1e5ea2c139ca427fdbd888269``
     - identical
   * - ``revelstoke_each_scan.txt``
     - 1,113
     - ``a7370a862b9a0c33d33f9919115084f0fc4af8bb6002d4ae575e56d0af493655``
     - identical
   * - ``revelstoke_each_slow.lib``
     - 356,785
     - ``372d3733c7d582774cb9119e69f17910e72d28bab7645f6af1fc76dc6bce1654``
     - identical
   * - ``revelstoke_each_slow.spef``
     - 59,101,076
     - ``7f27214b12b4303af40cae5db6f236019bbab04911e9910701023d63f2cf4399``
     - identical
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_typ.lib``
     - 357,226
     - ``baa036d211d9e645e1f4d034b358e3b666f66bfccdac6ad830e641b14c50b01b``
     - identical
   * - ``revelstoke_each_typ.spef``
     - 59,101,073
     - ``71a71e3bf1e5a9da1115bda8a404679cdad9174998299a1888d887c23ead4706``
     - identical
   * - ``shift_fast.sdc``
     - 2,636
     - ``377e5e189a173452da32ae5ad37d7cb8395425d77307d91e80069669b0d5809b``
     - identical
   * - ``shift_slow.sdc``
     - 2,636
     - ``394ace58a8ca594f5518027101e90c2ed45ecfeb7fe203ec8f47d02bf6e04703``
     - identical
   * - ``shift_typ.sdc``
     - 2,635
     - ``b43c3a2cc982342438ea09975b1aaca0b3f3deab105ee7b1bca82ed68797cbf7``
     - identical
