Hand-off manifest of revelstoke_each_compact
============================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest-compact``) from
``build/compact/handoff`` of a checkout of ``e9e115b``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.0
   * - ``clock_insertion.rst``
     - 1,512
     - ``78b088e41a2fef8e3a7e794cddbf281b3708f8e3d59d3a40bec4aaff1df7423c``
     - identical
   * - ``func_fast.sdc``
     - 3,925
     - ``f4e8130a956e458269e2c1f72a6c903224dad267cbb2cdf49a992d268ecef1a0``
     - identical
   * - ``func_slow.sdc``
     - 3,925
     - ``3fbe30502ef154575d74368b347f8ae05ac1070956d710d9f6aae3e262fb576d``
     - identical
   * - ``func_typ.sdc``
     - 3,924
     - ``eddc1fd1ae2caae9fe2b67237eb13572f505ac9a8c23724a9e88d7e069dec0a0``
     - identical
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each_compact.gds``
     - 54,222,504
     - ``e81150117a9614e16f8199a6732f5fd67d0f2e1e642757f0ab72cdcdbf90e93c``
     - identical
   * - ``revelstoke_each_compact.lef``
     - 77,861
     - ``76c1add3b56b55911355e78d552a68bcf4106e35862d9232f71a2377d2fc73bd``
     - identical
   * - ``revelstoke_each_compact.v``
     - 5,488,889
     - ``444d98c28ac2daa8f6e72d04cf14f69a4baa13012207a606130feb87fbc80305``
     - identical
   * - ``revelstoke_each_compact_fast.lib``
     - 354,916
     - ``9f1255a235f1a05e51217bb511fe8290d44c4095c68c0571f9835c654c443639``
     - identical
   * - ``revelstoke_each_compact_fast.spef``
     - 62,474,915
     - ``2f6beefb93bee9744aa880b67b98b6cd54aa01a44af79eca3399cfdf731fb70a``
     - identical
   * - ``revelstoke_each_compact_scan.txt``
     - 1,122
     - ``3a30ebd2c0c46e007ad65a0f2920d3c0487a6b781c137bda8269a078434f3c0e``
     - identical
   * - ``revelstoke_each_compact_slow.lib``
     - 360,050
     - ``f2ff3ab2af95f9103886efd91e9da4df8b718222a80f187c4908391d44f00366``
     - identical
   * - ``revelstoke_each_compact_slow.spef``
     - 62,474,915
     - ``eb6ba585a3690c5b84069a038f7bfcb12b14808d03e648286e48b27734556d71``
     - identical
   * - ``revelstoke_each_compact_supply_pins.txt``
     - 2,268
     - ``20149af7302c4d8e044a71a40d0116d94f2ee05a1c9168596ac0c62754b76e1a``
     - identical
   * - ``revelstoke_each_compact_typ.lib``
     - 360,610
     - ``006908e4c54b6d017ddeea96ec8354ab7c4a3ab2803ca5f0a3c221f63ae0cfb5``
     - identical
   * - ``revelstoke_each_compact_typ.spef``
     - 62,474,912
     - ``3a0d4d72786ebb18471ea3ff0528535b77b494d485d80f23e3b3652fcdf3e79f``
     - identical
   * - ``shift_fast.sdc``
     - 2,636
     - ``9541ea5a23d688afa20db1b8c3603f274d9989efc1fcb21ee8b7f78fc8aea12a``
     - identical
   * - ``shift_slow.sdc``
     - 2,636
     - ``b665683e22ed2b82ea417ee3e851fa9492f884728761a0600c9c205df6ab553e``
     - identical
   * - ``shift_typ.sdc``
     - 2,635
     - ``dcb7b7405e8b1894fe3d107df0ecb8e284d27fb0dbd746177631eb32f526495d``
     - identical
   * - ``x100/func_fast.sdc``
     - 3,924
     - ``0e843f95a6cd819cc0749b9753f07a6932733e1f2e43e4f5fefc14452f51dfcc``
     - new
   * - ``x100/func_slow.sdc``
     - 3,924
     - ``490606daeb295657f2e67615b4e30a32899defb0c920284a2c8bf4aa92bcf2c4``
     - new
   * - ``x100/func_typ.sdc``
     - 3,923
     - ``bc2a3de87025f441a7de266652e20884fbc5eed72445824e900c549692a4f07e``
     - new
   * - ``x100/revelstoke_each_compact_x100_fast.lib``
     - 354,921
     - ``dc9046189cd5c23fd3bd6ae1f1f5f74f31e58ac2220b38f83e5fd1fb3cf10dfd``
     - new
   * - ``x100/revelstoke_each_compact_x100_slow.lib``
     - 360,055
     - ``8d437fbb2f278ca239e4e7ea29887536669f7fd3a067e556a01b8fe4b5921bfe``
     - new
   * - ``x100/revelstoke_each_compact_x100_typ.lib``
     - 360,615
     - ``46fb787d3d8bb3c8096c8d91d24d7fb6759258e803dacc8dcd6a1fdb0c67ffcf``
     - new
   * - ``x100/shift_fast.sdc``
     - 2,636
     - ``9541ea5a23d688afa20db1b8c3603f274d9989efc1fcb21ee8b7f78fc8aea12a``
     - new
   * - ``x100/shift_slow.sdc``
     - 2,636
     - ``b665683e22ed2b82ea417ee3e851fa9492f884728761a0600c9c205df6ab553e``
     - new
   * - ``x100/shift_typ.sdc``
     - 2,635
     - ``dcb7b7405e8b1894fe3d107df0ecb8e284d27fb0dbd746177631eb32f526495d``
     - new
