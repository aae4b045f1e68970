Hand-off manifest of revelstoke_each_compact
============================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest-compact``) from
``build/compact/handoff`` of a checkout of ``987eea7`` with local changes,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.2
   * - ``bounds_fast.sdc``
     - 1,791
     - ``47f6fca3454c196efc4ea35f13d11f33464015948937f61fc8d6338bd2e70b55``
     - changed (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``41348015f528c6db5eec2eef5f93ddd931bd4b997ebb66ec88e4e5b5ac99785f``
     - changed (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``6b1c2235c0355a87b3e5cd8e7f1197193e1a635e4d99e500c4d116bd7f9b9e0f``
     - changed (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``clock_insertion.rst``
     - 1,512
     - ``249485d80a8e84d7125b57c20c4f11c4b53bc5e0ce12099bae1949927f51fb85``
     - changed (2)
   * - ``func_fast.sdc``
     - 3,925
     - ``39209d2b5556c9a54cb017b0446d3f08d3dd86c477853dda6ec945301d7ddcdc``
     - changed (1)
   * - ``func_slow.sdc``
     - 3,925
     - ``91a176845de06da0f73faf40695fb4b34e9e2284dc411b69bbcd843cec74c442``
     - changed (1)
   * - ``func_typ.sdc``
     - 3,924
     - ``18479c2eaf6a62950f1a8822f9c1e03cf588d894bc6ab8a3dddfd14d8712af74``
     - changed (1)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each_compact.gds``
     - 53,808,160
     - ``e4fb1dae1ae879ea333860cc124eb4a5770755aee1ac691ccbc059785b8880bc``
     - changed (3)
   * - ``revelstoke_each_compact.lef``
     - 78,076
     - ``221dc0059bd623177c9237047434a17ce18af4a850f3ef598c22727a064cce4c``
     - changed (4)
   * - ``revelstoke_each_compact.v``
     - 5,492,128
     - ``1d53d293bf64e9d659523454937f4ae630abc55fbfa9e93f9f8503911895addf``
     - changed (5)
   * - ``revelstoke_each_compact_fast.lib``
     - 350,249
     - ``5de25ffdab135bb33b7cee6f4afff3f412f7c0acf0145a64e6e644f773593803``
     - changed (6)
   * - ``revelstoke_each_compact_fast.spef``
     - 61,699,264
     - ``74622bf5f8de39bd81e278fd2e7659c208e5b76c64f75c92dd7461c2b451a85d``
     - changed (5)
   * - ``revelstoke_each_compact_scan.txt``
     - 1,121
     - ``de8c2000ab350930a6522a30d477634fa5d972805e6bc30370f74587b790d517``
     - changed (7)
   * - ``revelstoke_each_compact_slow.lib``
     - 356,382
     - ``3f79663dae2b4ea791b0cf17998ef2d90f9cd0d470b90e78f1e68a8fa954a797``
     - changed (6)
   * - ``revelstoke_each_compact_slow.spef``
     - 61,699,264
     - ``c62fb687205be509608616ef5f0cb65e67b3361e215519bdb0890f2a2828bbd3``
     - changed (5)
   * - ``revelstoke_each_compact_supply_pins.txt``
     - 2,268
     - ``20149af7302c4d8e044a71a40d0116d94f2ee05a1c9168596ac0c62754b76e1a``
     - identical
   * - ``revelstoke_each_compact_test_fast.lib``
     - 369,703
     - ``f4546cd0479df6abea912678525105c1b9dfe1572a441ebdf937c88219c01923``
     - changed (6)
   * - ``revelstoke_each_compact_test_slow.lib``
     - 375,864
     - ``226bb406d556c5332f77c32fa462193ca16952bb390943f65f86dc024455f26e``
     - changed (6)
   * - ``revelstoke_each_compact_test_typ.lib``
     - 374,751
     - ``751fe3a116186b9c81dd4a2c11febbf16110cb277ad76aa316445c1aa2c8d44e``
     - changed (6)
   * - ``revelstoke_each_compact_typ.lib``
     - 355,397
     - ``dd520e701042e828614edd5066cf7f6d87731ad3c5462a23217a95e94fbfc650``
     - changed (6)
   * - ``revelstoke_each_compact_typ.spef``
     - 61,699,261
     - ``2e6141d7c887f5a1b2e85f6c01f6d84c60a66f7c3a29043e723f0b92413e4a50``
     - changed (5)
   * - ``shift_fast.sdc``
     - 2,636
     - ``aefb20fed6224b476cb66d5d122639edf9690fc42d696902f58eee6b9836424b``
     - changed (1)
   * - ``shift_slow.sdc``
     - 2,636
     - ``61b8c8b0313c192905af7d20bb87bbef9dd1b53f7055011c837582a31d95c2ea``
     - changed (1)
   * - ``shift_typ.sdc``
     - 2,635
     - ``3c3281e227d48df2cab3697bf582fe8e0ba2d480dcd1276944b824d1ed730548``
     - changed (1)
   * - ``test_fast.sdc``
     - 2,644
     - ``b8329d79720cc243c7fd93da296bd57dd9a3cd65deee37e3c37f53b2e71a3976``
     - changed (1)
   * - ``test_slow.sdc``
     - 2,644
     - ``640177e8f97eb4b4c6c834159cfdce2c0cae79e83292b0fd30ad2a303f0a4e61``
     - changed (1)
   * - ``test_typ.sdc``
     - 2,643
     - ``634fb76a53a4e9c1be3faa6a208a8ed17770f9e2b01f119ad9da8507b12c2c5d``
     - changed (1)
   * - ``x100/bounds_fast.sdc``
     - 1,790
     - ``1d5fa920c2ccd7cdf9ea7b14798c52abb51fa8a48e4cb01bbf9b5800903daed2``
     - changed (1)
   * - ``x100/bounds_slow.sdc``
     - 1,790
     - ``456ea45608e601862aebaf514e0cd4ea0f260d424d67a57fd5a68fe5a982b59a``
     - changed (1)
   * - ``x100/bounds_typ.sdc``
     - 1,789
     - ``8c4bae3798a8bd48922bbbe3edd9d99321942b81f574b289537e68f8cf794e05``
     - changed (1)
   * - ``x100/check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``x100/func_fast.sdc``
     - 3,924
     - ``a34e29143204712deff7e5eeec93e162f536ce8fe774e567d537d6b20d254d81``
     - changed (1)
   * - ``x100/func_slow.sdc``
     - 3,924
     - ``56135518dfc8ed3c42bd33ec033482c16989ad210d1aebf697af9d8563be5f18``
     - changed (1)
   * - ``x100/func_typ.sdc``
     - 3,923
     - ``7ba3536fc6f92dcc6cae86ac984ed2894b812009910c371feea2ad27b25e98d5``
     - changed (1)
   * - ``x100/revelstoke_each_compact_x100_fast.lib``
     - 350,254
     - ``71f62e7b28578f9422ffd62b771dbe069520a676835dec7fd5386e6582acc841``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_slow.lib``
     - 356,387
     - ``80bd5b041c0169ee80a7d2757bdbb1db3995c91d989d51732ad05c95ca3e4a63``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_fast.lib``
     - 369,708
     - ``be32ebb342dcce1256ef8aa88f5e0983cc4ab13116987845f55df44b03c17943``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_slow.lib``
     - 375,869
     - ``8101ec6c501598dcad18413e30db0803dee9777715d3cf84b101e21e74b36e4c``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_typ.lib``
     - 374,756
     - ``136d429d971212e1f4812e994682be3d0a7eb71cae3dbfffcafec12330c9dc05``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_typ.lib``
     - 355,402
     - ``2f8f7f399395ef8a51d9048fcc0b243c28ec1461ea7015ea0bf2046aaa84654f``
     - changed (6)
   * - ``x100/shift_fast.sdc``
     - 2,636
     - ``aefb20fed6224b476cb66d5d122639edf9690fc42d696902f58eee6b9836424b``
     - changed (1)
   * - ``x100/shift_slow.sdc``
     - 2,636
     - ``61b8c8b0313c192905af7d20bb87bbef9dd1b53f7055011c837582a31d95c2ea``
     - changed (1)
   * - ``x100/shift_typ.sdc``
     - 2,635
     - ``3c3281e227d48df2cab3697bf582fe8e0ba2d480dcd1276944b824d1ed730548``
     - changed (1)
   * - ``x100/test_fast.sdc``
     - 2,644
     - ``b8329d79720cc243c7fd93da296bd57dd9a3cd65deee37e3c37f53b2e71a3976``
     - changed (1)
   * - ``x100/test_slow.sdc``
     - 2,644
     - ``640177e8f97eb4b4c6c834159cfdce2c0cae79e83292b0fd30ad2a303f0a4e61``
     - changed (1)
   * - ``x100/test_typ.sdc``
     - 2,643
     - ``634fb76a53a4e9c1be3faa6a208a8ed17770f9e2b01f119ad9da8507b12c2c5d``
     - changed (1)

Reasons
-------

1. The budgets of the constraints count from the mean insertion delays of the
   new layout's clock tree, and the bounds of its bounded pins from the same
   files.
2. The insertion delays of the new layout's clock tree.
3. Release 4.0 lays the block out anew from its RTL, which mends the short PN
   codes and the link flush; every layer changes, and the GDS holds the dates
   on which its library and cells were written.
4. The abstract of the new layout: the pins' antenna figures follow the wiring
   behind each pin, and the supply openings follow the new supply shapes where
   they move.
5. The new layout's netlist and parasitics: the mended code generators, flush
   handshake and FIFOs, and a new placement, tree and routing.
6. Timing models of the new layout, written as in release 3.2.
7. The scan chains of the new layout, stitched by location after its placement.
