Hand-off manifest of revelstoke_each
====================================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``ee4e9e0`` with local changes,
with the reasons of ``scripts/handoff_reasons.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 3.2
   * - ``bounds_fast.sdc``
     - 1,791
     - ``9c66597d67ccd6a04eeca89e9f309abc8d7b6ac195cb38842151b3ef51567249``
     - changed (1)
   * - ``bounds_slow.sdc``
     - 1,791
     - ``c302c36b69a0da3514a0aa6f5bbab12e85dbf6dedd53d4eee07ddce75d655a08``
     - changed (1)
   * - ``bounds_typ.sdc``
     - 1,790
     - ``23c7130fa82e1283f6eace70bc54ce1b3afa1aeaceea38d30eb9da2a5593cb31``
     - changed (1)
   * - ``check_bounds.tcl``
     - 2,984
     - ``bd69618b0625ea582aa9ca18ecdd32556573050d2311b1dcfa41ca82e3eb319e``
     - identical
   * - ``clock_insertion.rst``
     - 1,512
     - ``b6ee6e4450e9385c0c8762275a434fe33258538f9e7309a98bf468e3c9148418``
     - changed (2)
   * - ``func_fast.sdc``
     - 3,925
     - ``d0fb6910f9a7072e6345df7704b607d81867c22aecf5dcb41d8ff2ea2228acab``
     - changed (1)
   * - ``func_slow.sdc``
     - 3,925
     - ``0d35c4e9810e453aa54d9089eaeb3f68844b1772f074efaa57ec25857120b27d``
     - changed (1)
   * - ``func_typ.sdc``
     - 3,924
     - ``5c40eaf494081a7791b18f0cf1f52d5b8b4ee666816ca33d74d38e65ff71995b``
     - changed (1)
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 55,897,584
     - ``fc0cde8bbffb5f2622012e93ce912075bc912edc67109cec81a06db34c5f48da``
     - changed (3)
   * - ``revelstoke_each.lef``
     - 75,512
     - ``14958f60ceca5bcee9af2a0bbc4853e483a2769c6b31c8af11bd54acc8327ce6``
     - changed (4)
   * - ``revelstoke_each.v``
     - 5,486,345
     - ``4b7f795925ebc881631e7fa82c3aad6123bd88a8e22b4cd1cc89caced1729842``
     - changed (5)
   * - ``revelstoke_each_fast.lib``
     - 346,898
     - ``ac8b4817d9d6dc5a2ad0266ec5290e6d21734d57e9d739cda1651fb68fcdb47d``
     - changed (6)
   * - ``revelstoke_each_fast.spef``
     - 58,850,113
     - ``9f9166011ca9488a23f28299380a407331ca724d4ec7c74e3de1227571e0b478``
     - changed (5)
   * - ``revelstoke_each_scan.txt``
     - 1,114
     - ``e8a3f67b9842b77be4de4f3721feda2e17cd582e1cba49de7b95c56593221f60``
     - changed (7)
   * - ``revelstoke_each_slow.lib``
     - 352,926
     - ``deae5abb01f9a07dd39ad69720f7480a808eec4a2e55e8d29408c5b13ca0d9b1``
     - changed (6)
   * - ``revelstoke_each_slow.spef``
     - 58,850,113
     - ``dd608a99728f55bb372616b58c7ff523d9e1a4e1278fddc0cd71d429c84dcf81``
     - changed (5)
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_test_fast.lib``
     - 365,936
     - ``718422fbb317536a566500b05b84dc99f339cf6a1fe09975073fe7b4647680c1``
     - changed (6)
   * - ``revelstoke_each_test_slow.lib``
     - 372,024
     - ``dc79fd0b3ee8b2e9d9abaf9bce2cf7d68ec4ccae950e1620ee7827a9dff215c2``
     - changed (6)
   * - ``revelstoke_each_test_typ.lib``
     - 371,742
     - ``01bbc3fee0f9277c2a4b94764871894c73abb92701f45845b155216d5ad99d96``
     - changed (6)
   * - ``revelstoke_each_typ.lib``
     - 352,551
     - ``69a3f8d61a0ecba691207f31cd59a1e7bda7f073f38c3be999b8b9fd610171de``
     - changed (6)
   * - ``revelstoke_each_typ.spef``
     - 58,850,110
     - ``a6257b4b5b6530284f75baf19c5baa2367d9fb96dcfc6e190888e2f4fb61395e``
     - changed (5)
   * - ``shift_fast.sdc``
     - 2,636
     - ``756a00427bf1b5ae160774b879448257c707e6d8c467e22fd3fb33cc3e6909c2``
     - changed (1)
   * - ``shift_slow.sdc``
     - 2,636
     - ``a65c8499301d49c718cc6038d1be2f9d1a7c8b2a12fc17dc4bf478345d2453df``
     - changed (1)
   * - ``shift_typ.sdc``
     - 2,635
     - ``43f36ddb8f775930e23445e3c1ecda0789aeac808a66ea59393d3ae15e2da00f``
     - changed (1)
   * - ``test_fast.sdc``
     - 2,644
     - ``d2d43528e1f4e845e739979f9be3b472eb0e27b7bf83630699ee111ad6840dfa``
     - changed (1)
   * - ``test_slow.sdc``
     - 2,644
     - ``c021117d81f8d42c615583e0990548b35acfcbebc8aab085dbe4da3503914f9e``
     - changed (1)
   * - ``test_typ.sdc``
     - 2,643
     - ``0873cfaf34d556f12acc35ec45bacc76919069218a700bfdbac4c8483496299c``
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
