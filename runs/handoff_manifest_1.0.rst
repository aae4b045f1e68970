Hand-off manifest
=================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``10d6c96``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``clock_insertion.rst``
     - 1,512
     - ``446b48d204e80f7426fe08a6494dbd29b4e6e16599f9bacdb5e01b98af7844a2``
   * - ``func_fast.sdc``
     - 3,925
     - ``dc65618a37536fb1d727b36b678402a837fed90aba12afde36bb7709649a8f18``
   * - ``func_slow.sdc``
     - 3,925
     - ``eaf6cb01f867e40b10360474bfa59e8f2e326859e79722ed0e9710efcd15120e``
   * - ``func_typ.sdc``
     - 3,924
     - ``9ea8978f264b7b61f3f255da5ab37089ee1ecf57534659846b5b72a795cb0f2e``
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
   * - ``revelstoke_each.gds``
     - 55,605,256
     - ``45fae502d659a2a27eea39b59925e3bbf738b8b40c3e3d93469c11e0a891f9f1``
   * - ``revelstoke_each.lef``
     - 73,284
     - ``8a663045a652d7973ddc8a980a25ffa3962133ddbe92bf3e86506c1289f58b5f``
   * - ``revelstoke_each.v``
     - 5,444,539
     - ``e267fc9fae62445477f454f84f72681282e20d81482a3cf9ccb44d24056ff572``
   * - ``revelstoke_each_fast.lib``
     - 352,560
     - ``1f017c520a8a913125a32b6e38eaf247d82538aa36fb0e68e2b0c6ff88234959``
   * - ``revelstoke_each_fast.spef``
     - 58,313,828
     - ``5c6b450932569033fa089a0b95d23ac2a6517a7e6fd8dcdd497cb0f396b80112``
   * - ``revelstoke_each_scan.txt``
     - 1,113
     - ``f48a85cc10b8756a442b77032167b92f4a0fbc576e51c3a3eb8adf4dc353e328``
   * - ``revelstoke_each_slow.lib``
     - 356,931
     - ``5f07c33704fa99eb40706d154d550eb83019b27164cce355eb8805715b3671ae``
   * - ``revelstoke_each_slow.spef``
     - 58,313,828
     - ``00bdb774463f8f926a6fea70e98d69bd8e2c4e834f4de725382817022d7b8560``
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
   * - ``revelstoke_each_typ.lib``
     - 357,255
     - ``4c3690f0311e20e771f2abf87d62191280843d7cdab5fe050ae4fed6d7a1a95c``
   * - ``revelstoke_each_typ.spef``
     - 58,313,825
     - ``cf1b2ac76ac355d01f2b53ae53e40ecdb4cd82784614ccd765f95c83cb02b96e``
   * - ``shift_fast.sdc``
     - 2,636
     - ``4b76d7d456361f743fad033afe9811b6225e7a76e353e62d9aaf8e6599c6d76f``
   * - ``shift_slow.sdc``
     - 2,636
     - ``62140f289e1c2bdae02b1bea7a0ba55a46e7137cdfcc493bc901e09cc268ffce``
   * - ``shift_typ.sdc``
     - 2,635
     - ``c5b494f81cdc741e69d431c18736b4f5c4dcdd28bdda37de1f66e9a14d4f0e80``
