Hand-off manifest of revelstoke_each_compact
============================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest-compact``) from
``build/compact/handoff`` of a checkout of ``ee4e9e0`` with local changes,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.2
   * - ``bounds_fast.sdc``
     - 1,791
     - ``38e473c1f1d388842fa2bdc2ed7daf1412806dac2ddd38b999d2397b6d6e5a1c``
     - changed (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``5c1913287b8c7791feb9dfb32898c4f95b2007df13e50219934dd8f58b1b985d``
     - changed (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``5c9ad1412f3b081b798c5a1599811eb4cb9ff01b397742245688ad1ce2dc72b6``
     - changed (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``clock_insertion.rst``
     - 1,512
     - ``f61477f1819e0e167ecd5c82f6376de0138191574485d6a341e3ff809b83bb56``
     - changed (2)
   * - ``func_fast.sdc``
     - 3,925
     - ``1d552d518673da63b6634aa3f7c6202d9f7cee8302e0b8b5e4f71d42125d0e83``
     - changed (1)
   * - ``func_slow.sdc``
     - 3,925
     - ``abddd1b6bbc0f14f195e34a4468beb3270a137c36e1f0193a1713edeceaa3928``
     - changed (1)
   * - ``func_typ.sdc``
     - 3,924
     - ``d78fc0f76907a5eba6043a3653150b824d54ea04304b1269c2b06fc06c8d9605``
     - changed (1)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each_compact.gds``
     - 54,219,056
     - ``ae8822106b2bdf40a094139b6e3d43b64f8c3da3d2beb8deb1b453a97313caa8``
     - changed (3)
   * - ``revelstoke_each_compact.lef``
     - 74,865
     - ``eab7beee3979c28b97eebb310d9931aaa6a465ccb45d5cb90f5406b546f243d9``
     - changed (4)
   * - ``revelstoke_each_compact.v``
     - 5,520,575
     - ``ac005aff5fbbd60f5715a8ce85f14bfefdc2ed26fcd5cca9242d6bc7a9520014``
     - changed (5)
   * - ``revelstoke_each_compact_fast.lib``
     - 350,248
     - ``dc3ba7f85bf387e6da24a555ebe77353b37358f9d1642cef55e8fe3bd8fa0ff7``
     - changed (6)
   * - ``revelstoke_each_compact_fast.spef``
     - 62,481,234
     - ``a7811e214d2c7bf1d98fb36eb1c44ff965ea6c8b5bf26ffcfa610a234ae96d44``
     - changed (5)
   * - ``revelstoke_each_compact_scan.txt``
     - 1,121
     - ``961fdb2e042fc801ecd9b05b315598a6515c8afe48e7891632bcf96b7bde9f95``
     - changed (7)
   * - ``revelstoke_each_compact_slow.lib``
     - 356,255
     - ``51f7975e6651cf3bdbe2e2959729cdbde79fa7c2a1f043510257cdfcc4994e35``
     - changed (6)
   * - ``revelstoke_each_compact_slow.spef``
     - 62,481,234
     - ``5dd4993755ad5de176f2ddcd85f8e151d1358523f1eea845879fbc2d43f5a548``
     - changed (5)
   * - ``revelstoke_each_compact_supply_pins.txt``
     - 2,268
     - ``20149af7302c4d8e044a71a40d0116d94f2ee05a1c9168596ac0c62754b76e1a``
     - identical
   * - ``revelstoke_each_compact_test_fast.lib``
     - 369,374
     - ``e6074fb326e023425101c2b5d03c08d25ce536409c61ebf5d9dbf7cf47000798``
     - changed (6)
   * - ``revelstoke_each_compact_test_slow.lib``
     - 375,442
     - ``fcada9b19c5c6633370d60c23298986a7cd971c24caf3ca63fbb11ea2199a383``
     - changed (6)
   * - ``revelstoke_each_compact_test_typ.lib``
     - 369,951
     - ``2d46075b80083bd75bbaee2ff68afcee905e1e60af6bf4196e69f4a32b0a9047``
     - changed (6)
   * - ``revelstoke_each_compact_typ.lib``
     - 350,659
     - ``809893a83f7857203d8ccf7e3a9b42835166f718f78bb333273ff0abd86bbd6c``
     - changed (6)
   * - ``revelstoke_each_compact_typ.spef``
     - 62,481,231
     - ``149529b869b84f9f4ebb6e6907685d6fb5bbbdee4e7f12a681787baec0dbeb96``
     - changed (5)
   * - ``shift_fast.sdc``
     - 2,636
     - ``2c18d1472af8fb00c4bfb875cbbc9e19ee651a882ec97f8799fcbbe26f917b30``
     - changed (1)
   * - ``shift_slow.sdc``
     - 2,636
     - ``cf7f5b44562a7d509cdeeced26c21e46fa012d39966391955db8d9e1a0828619``
     - changed (1)
   * - ``shift_typ.sdc``
     - 2,635
     - ``eb0539850b21697eb6a55dea8884d951ae56c68e5c1369d5738ac9c2b24f9d08``
     - changed (1)
   * - ``test_fast.sdc``
     - 2,644
     - ``ac70c17eaf673aa74a350d7f72d76cbd88f85d20b6cde0c27bcd106d82b310b2``
     - changed (1)
   * - ``test_slow.sdc``
     - 2,644
     - ``9893478e23404c37947d7b4ff7b5755a048114bfd0e9a9dcf94076064d7da520``
     - changed (1)
   * - ``test_typ.sdc``
     - 2,643
     - ``155da96d7dbb7ed2692df59dc2018c83347af505f63b28c6073104aee2102cfc``
     - changed (1)
   * - ``x100/bounds_fast.sdc``
     - 1,790
     - ``aed716e1c223eb4db4088e38713550159c349b7836d6786f27cad3ac5cd3e43f``
     - changed (1)
   * - ``x100/bounds_slow.sdc``
     - 1,790
     - ``4a29e3436c1170dcbba06ea45fa7b5298dde1f50f53715e8d8be0fe7a5200f8c``
     - changed (1)
   * - ``x100/bounds_typ.sdc``
     - 1,789
     - ``8e2cc5c0e3e9f83f3635544ce77e772b44af27576dd767ee9030299b774dfa87``
     - changed (1)
   * - ``x100/check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``x100/func_fast.sdc``
     - 3,924
     - ``b9a791682c4c20c08097a05ef42ef9ac63b341ef71463abab17b5f0bb98d09d6``
     - changed (1)
   * - ``x100/func_slow.sdc``
     - 3,924
     - ``c791236dbaeea1fc3f5f34de95eb72510a51681efff6c28397d8bdc9d8105b98``
     - changed (1)
   * - ``x100/func_typ.sdc``
     - 3,923
     - ``72895fac77e1ef7a83fd2161b72fec7b01dc19dcc907c5ca5ebab70d83cd8b9d``
     - changed (1)
   * - ``x100/revelstoke_each_compact_x100_fast.lib``
     - 350,252
     - ``46316eee8dad9e11818a18c96324df9ecd2fcdf2e136928454dd6dd64211cc05``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_slow.lib``
     - 356,260
     - ``a1f63f10b65ad3c95e1ca152ee288239f3487b8e38e28a396405ef49ceab8c6f``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_fast.lib``
     - 369,379
     - ``f601e04680081fb69829d86d420345d2c38bbab4906e69b3ff606a90680354c6``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_slow.lib``
     - 375,447
     - ``8f71fdbd88cb2beba916098e0587b31787c6ed10294eecdb40923e60a31bd9ff``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_typ.lib``
     - 369,956
     - ``b0784806521055d579096f361e28e7035b720c12d1c43f138d2fdbd15b23b11e``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_typ.lib``
     - 350,664
     - ``1ceddf920dfb09bbc8a52905fcb3471826bf1d4730e5fc3a0f2c491cce563f76``
     - changed (6)
   * - ``x100/shift_fast.sdc``
     - 2,636
     - ``2c18d1472af8fb00c4bfb875cbbc9e19ee651a882ec97f8799fcbbe26f917b30``
     - changed (1)
   * - ``x100/shift_slow.sdc``
     - 2,636
     - ``cf7f5b44562a7d509cdeeced26c21e46fa012d39966391955db8d9e1a0828619``
     - changed (1)
   * - ``x100/shift_typ.sdc``
     - 2,635
     - ``eb0539850b21697eb6a55dea8884d951ae56c68e5c1369d5738ac9c2b24f9d08``
     - changed (1)
   * - ``x100/test_fast.sdc``
     - 2,644
     - ``ac70c17eaf673aa74a350d7f72d76cbd88f85d20b6cde0c27bcd106d82b310b2``
     - changed (1)
   * - ``x100/test_slow.sdc``
     - 2,644
     - ``9893478e23404c37947d7b4ff7b5755a048114bfd0e9a9dcf94076064d7da520``
     - changed (1)
   * - ``x100/test_typ.sdc``
     - 2,643
     - ``155da96d7dbb7ed2692df59dc2018c83347af505f63b28c6073104aee2102cfc``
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
