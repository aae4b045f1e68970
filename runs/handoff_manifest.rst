Hand-off manifest of revelstoke_each
====================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``987eea7`` with local changes,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.2
   * - ``bounds_fast.sdc``
     - 1,791
     - ``46ac0a8bb0f175f5c61be29f93d6c313ecaec116b38497be35cb7c28d10dbbec``
     - changed (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``2de09d2aa3d64a91467ee981a82902ba0f4a66376080b3bf1ea11d2c4414e3fc``
     - changed (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``baf1adb14da376c4dbe75abaa5d807f5d77d287a70f39267ea6915e0f02951b1``
     - changed (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``clock_insertion.rst``
     - 1,512
     - ``3cef29f693d91c79f903205c90769c65c737c5c446fc590b87836967960d0585``
     - changed (2)
   * - ``func_fast.sdc``
     - 3,925
     - ``41b53aa7adeea9f93ba8ead758e403fe5c9a366dc53a7b391413fe66347157c5``
     - changed (1)
   * - ``func_slow.sdc``
     - 3,925
     - ``0461ff19bf7d71ee35e57faa3dacf8c5d956d8075314ed551e41fb491046e9df``
     - changed (1)
   * - ``func_typ.sdc``
     - 3,924
     - ``f40fb3c71b3d81b82332bd5cd04a66c045e4e17d31a196dcdd5b4ae537b2eb7c``
     - changed (1)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 56,333,458
     - ``4c008d482018cebd842825ab8bdc5517cd441bd59dfe839e8c37e1385ea57c78``
     - changed (3)
   * - ``revelstoke_each.lef``
     - 75,476
     - ``8071f4be405b681c94b9d112e2f271be54323a272f9c314680713f1673b57ede``
     - changed (4)
   * - ``revelstoke_each.v``
     - 5,545,025
     - ``adf3a438e917226a26e359644616287017992c1666a9d430bf148cb1e4898d50``
     - changed (5)
   * - ``revelstoke_each_fast.lib``
     - 349,306
     - ``a81ec8bf9f4f836b87cc2856ac5c752cb2498dfcbcf6adab6354358617f4c2c3``
     - changed (6)
   * - ``revelstoke_each_fast.spef``
     - 59,135,352
     - ``a480abfa443987d4bc6aaf9bcd2121ae74099b33a4113c6bf6536ae40be568bc``
     - changed (5)
   * - ``revelstoke_each_scan.txt``
     - 1,128
     - ``53b89f019259e1189b49c1161ce7b84e27bb07be0b5be4a8e2d2cee99b97a9ec``
     - changed (7)
   * - ``revelstoke_each_slow.lib``
     - 353,511
     - ``b38bddc82634a3558c6a562ffa07f1c4b7ca64a55eb0a789be940c634287b692``
     - changed (6)
   * - ``revelstoke_each_slow.spef``
     - 59,135,352
     - ``93bf093585793072cc92a6df0bd1e57b24563a62e9033021aa5774278220d59e``
     - changed (5)
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_test_fast.lib``
     - 368,880
     - ``f37b3b90cea1afa05bcc685ea1e9433bcb36e59f78ef1f89d4902ac12720c435``
     - changed (6)
   * - ``revelstoke_each_test_slow.lib``
     - 372,645
     - ``aa1b6e31ffe22a65ae1f31808b64be6d8e804e060649f922bcda26d37a86c547``
     - changed (6)
   * - ``revelstoke_each_test_typ.lib``
     - 371,624
     - ``c0b6563bb92c70e73548f2ae404ac27bead9373159a8951649c7f72e08ac733e``
     - changed (6)
   * - ``revelstoke_each_typ.lib``
     - 352,228
     - ``2da778ad3fdd2d75cfbd3c00b6fcbb6900b0ef85ddd3b5440ab0fee743c41710``
     - changed (6)
   * - ``revelstoke_each_typ.spef``
     - 59,135,349
     - ``9c426f9dfdc28426e3e81dd6606ebc852dfde7d1d765a6978d3c7f31e95d2e96``
     - changed (5)
   * - ``shift_fast.sdc``
     - 2,636
     - ``6d81f981574e1429b101c7c650ca2bd695cc91fd589a177716d272087c0b5368``
     - changed (1)
   * - ``shift_slow.sdc``
     - 2,636
     - ``d5b5dde17fe26c0b947dbd8a27bf759c29dfd9f269ac070bca265a292b436622``
     - changed (1)
   * - ``shift_typ.sdc``
     - 2,635
     - ``b053a132f95492822b6f182e4ef03f67b54248a84ff88e69bd6f43940b63cfe8``
     - changed (1)
   * - ``test_fast.sdc``
     - 2,644
     - ``3076006674af99f60e057ddfabcecedffbcb9194273903037d2bd94927c50e23``
     - changed (1)
   * - ``test_slow.sdc``
     - 2,644
     - ``37df1625f4b50b33f94a15bee607ae33745b3f86a22ef4a377d6c3da2e6d119d``
     - changed (1)
   * - ``test_typ.sdc``
     - 2,643
     - ``0bcb8afd2e0eee5ccf4f679f574353416e83c3749e8705d44f15a6ffbea5629c``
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
