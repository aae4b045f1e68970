Hand-off manifest of revelstoke_each_compact
============================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest-compact``) from
``build/compact/handoff`` of a checkout of ``fccf504`` with local changes,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.1
   * - ``bounds_fast.sdc``
     - 1,791
     - ``2d77c9944d24c71d88de4ec00ea6dc8647b43992e4369508d43ee78be4602e40``
     - new (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``e883218c90f0aec387c29ca7d102a6eea8435f8a6f08373f3dbca92f3323ce51``
     - new (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``93da3905447811c420adcfb8c10158df216542b87954decd6e4d96b20420718c``
     - new (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - new (2)
   * - ``clock_insertion.rst``
     - 1,512
     - ``78b088e41a2fef8e3a7e794cddbf281b3708f8e3d59d3a40bec4aaff1df7423c``
     - identical
   * - ``func_fast.sdc``
     - 3,925
     - ``d2822d73e3944eea41aa1c90ea36704710ecbf8adbdf9d9ca0277e0770f455f9``
     - changed (3)
   * - ``func_slow.sdc``
     - 3,925
     - ``92e1446b26bb922032a2c85dc176fc3d671bac9af6880d9d742fc8ffd04f4d48``
     - changed (3)
   * - ``func_typ.sdc``
     - 3,924
     - ``c08176c013aaeb580325a5b9596c9e938f51d094b206fd6a75ab1c787cfcc981``
     - changed (3)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each_compact.gds``
     - 54,222,504
     - ``f598a5de5a1193668e10421d1d3c8427d53b21841fd6d15f6f66bb4952b7985b``
     - changed (4)
   * - ``revelstoke_each_compact.lef``
     - 78,674
     - ``8ceb16b7a5258152bc74e7a69db5b1cf83414e12a1e19b8e21ccb58ef943a532``
     - changed (5)
   * - ``revelstoke_each_compact.v``
     - 5,488,889
     - ``444d98c28ac2daa8f6e72d04cf14f69a4baa13012207a606130feb87fbc80305``
     - identical
   * - ``revelstoke_each_compact_fast.lib``
     - 347,877
     - ``7332d8b330d554482b9e833a4d8e4ab097bb8aa1f214bcf5a8a3b8f96953db7a``
     - changed (6)
   * - ``revelstoke_each_compact_fast.spef``
     - 62,474,915
     - ``2f6beefb93bee9744aa880b67b98b6cd54aa01a44af79eca3399cfdf731fb70a``
     - identical
   * - ``revelstoke_each_compact_scan.txt``
     - 1,122
     - ``3a30ebd2c0c46e007ad65a0f2920d3c0487a6b781c137bda8269a078434f3c0e``
     - identical
   * - ``revelstoke_each_compact_slow.lib``
     - 353,566
     - ``7dbc14ec6d62a703692841d37128a52cc7fecf558b0ec2f5033428a4d229296d``
     - changed (6)
   * - ``revelstoke_each_compact_slow.spef``
     - 62,474,915
     - ``eb6ba585a3690c5b84069a038f7bfcb12b14808d03e648286e48b27734556d71``
     - identical
   * - ``revelstoke_each_compact_supply_pins.txt``
     - 2,268
     - ``20149af7302c4d8e044a71a40d0116d94f2ee05a1c9168596ac0c62754b76e1a``
     - identical
   * - ``revelstoke_each_compact_test_fast.lib``
     - 366,739
     - ``767e32feeb5718d44a728f1c7bac5d2e2fd75202611d75aa811ab5eae9b483a2``
     - new (7)
   * - ``revelstoke_each_compact_test_slow.lib``
     - 372,796
     - ``5b5c28e9d84271300ab4eaeb0bcdc1f6ae4f58dd957761af70a05dd1f901b0ae``
     - new (7)
   * - ``revelstoke_each_compact_test_typ.lib``
     - 373,923
     - ``2532b9aaa77baa9bc12f278d15a4db5f8017b3f426c85fb76a814153af971d3e``
     - new (7)
   * - ``revelstoke_each_compact_typ.lib``
     - 354,533
     - ``f5c12cbdc26d118227e7e232f9c34ae308d464a2bdb7f67b9e959e7052a157ea``
     - changed (6)
   * - ``revelstoke_each_compact_typ.spef``
     - 62,474,912
     - ``3a0d4d72786ebb18471ea3ff0528535b77b494d485d80f23e3b3652fcdf3e79f``
     - identical
   * - ``shift_fast.sdc``
     - 2,636
     - ``560eb8b5d84f2867533de94a38462cee858ffe59a8a768396f2c6a3e60e829e4``
     - changed (3)
   * - ``shift_slow.sdc``
     - 2,636
     - ``86f5675defa778e30bafdb86ff431f6f2b8908a41db59ef7f32dd796464ba559``
     - changed (3)
   * - ``shift_typ.sdc``
     - 2,635
     - ``bf14bd36cdc5818481d4ac15c5ed8120807a7d151bb9fca91d30acbc914ba0d4``
     - changed (3)
   * - ``test_fast.sdc``
     - 2,644
     - ``883b466b8b6cedb73aa5680e84b220badf6daaf8043e5c1c053f3b5f26029b8a``
     - new (8)
   * - ``test_slow.sdc``
     - 2,644
     - ``360c6f20145b6337e94f7bdbfdc4d1cfcf9a7bc46353f15d7742ca2a41624625``
     - new (8)
   * - ``test_typ.sdc``
     - 2,643
     - ``983cce50a9aa1ce16b7f789838e9c97743d8c6d559f9642adbedd90d66caa715``
     - new (8)
   * - ``x100/bounds_fast.sdc``
     - 1,790
     - ``4039732e86eaa3184f06163535abfafcfdc82caae9535a14bd1944dd6e694aad``
     - new (1)
   * - ``x100/bounds_slow.sdc``
     - 1,790
     - ``1d9bf095a2d9c4e41fa81056a425f8adc2d07deeae80b12369e577b03f4ad077``
     - new (1)
   * - ``x100/bounds_typ.sdc``
     - 1,789
     - ``86760f2b1978b5892963d792d90bd3c3abf3f7f41900ee9d397ce27cb43a0e3d``
     - new (1)
   * - ``x100/check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - new (2)
   * - ``x100/func_fast.sdc``
     - 3,924
     - ``3be6805c6644bf511fbef5d83964e43be3f590dcd02955f4c4ce7d987740afc1``
     - changed (3)
   * - ``x100/func_slow.sdc``
     - 3,924
     - ``e07bdee6a4a0b17d419bd490fd9c53e1af6feb1aa9eb06e931610c5a7a7f44fd``
     - changed (3)
   * - ``x100/func_typ.sdc``
     - 3,923
     - ``1e8004cdbb5424beceb556fc3471fd8492bd9c5dc64b7d1e7be7828005fad806``
     - changed (3)
   * - ``x100/revelstoke_each_compact_x100_fast.lib``
     - 347,882
     - ``db62d777d803cc409b2765ab836c9d01af7f6c9eef043409f210ea2f40ca9599``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_slow.lib``
     - 353,571
     - ``ccd914e7172531c39b8892da8448884127b553439972b462e9b81bd1334d63f1``
     - changed (6)
   * - ``x100/revelstoke_each_compact_x100_test_fast.lib``
     - 366,744
     - ``4b3715b5daf73dfba7cd377a7207d7e1ed39e24b87da298559ffac3d1a9717df``
     - new (7)
   * - ``x100/revelstoke_each_compact_x100_test_slow.lib``
     - 372,801
     - ``42e2ad6694ed5fc62056c733f2f79714838d4dab865b69f34af70321593876e6``
     - new (7)
   * - ``x100/revelstoke_each_compact_x100_test_typ.lib``
     - 373,928
     - ``c9c1d52d47efdd80931fc50dc62198623ba6ced6b29c530d84642d870c23a558``
     - new (7)
   * - ``x100/revelstoke_each_compact_x100_typ.lib``
     - 354,538
     - ``772c429ef50afcaefabca80cf2f8c9f9af2a3ae16c35797934facb31f58629d0``
     - changed (6)
   * - ``x100/shift_fast.sdc``
     - 2,636
     - ``560eb8b5d84f2867533de94a38462cee858ffe59a8a768396f2c6a3e60e829e4``
     - changed (3)
   * - ``x100/shift_slow.sdc``
     - 2,636
     - ``86f5675defa778e30bafdb86ff431f6f2b8908a41db59ef7f32dd796464ba559``
     - changed (3)
   * - ``x100/shift_typ.sdc``
     - 2,635
     - ``bf14bd36cdc5818481d4ac15c5ed8120807a7d151bb9fca91d30acbc914ba0d4``
     - changed (3)
   * - ``x100/test_fast.sdc``
     - 2,644
     - ``883b466b8b6cedb73aa5680e84b220badf6daaf8043e5c1c053f3b5f26029b8a``
     - new (8)
   * - ``x100/test_slow.sdc``
     - 2,644
     - ``360c6f20145b6337e94f7bdbfdc4d1cfcf9a7bc46353f15d7742ca2a41624625``
     - new (8)
   * - ``x100/test_typ.sdc``
     - 2,643
     - ``983cce50a9aa1ce16b7f789838e9c97743d8c6d559f9642adbedd90d66caa715``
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

``revelstoke_each_compact.gds`` against the GDS of release 3.1, layer by layer (shapes of the
whole hierarchy under the top cell):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Against release 3.1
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
