Hand-off manifest
=================

Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from
``build/handoff`` of a checkout of ``f9fb761``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - Against release 1.2
   * - ``clock_insertion.rst``
     - 1,512
     - ``ade7503e5e49fa7686ac1f4fa92586449dad03b95d5ee5f706cbd06f4cf8158a``
     - changed
   * - ``func_fast.sdc``
     - 3,925
     - ``c8b402683fd51d4236c53ac4889b86371f9bc648d5f1296f8f4e7f7d54cfd7da``
     - changed
   * - ``func_slow.sdc``
     - 3,925
     - ``eb8dcefc7bbc799a708f316aeb270bb80cf6d1de55435023f0038e9d588a1650``
     - changed
   * - ``func_typ.sdc``
     - 3,924
     - ``00daa651b6a64415d66b64dd472bd1bbdaa20d4036b5b78923e34433417dd31a``
     - changed
   * - ``pin_order.txt``
     - 1,246
     - ``8ca68f9fd01b516bd0528e5adb3a535185930a8d57e8962e85112604a8a396ba``
     - identical
   * - ``revelstoke_each.gds``
     - 56,412,244
     - ``0ed57978ea6ecb9a8be2766c5beccfdd56e7bcefc76f4b77df06deabd30be06d``
     - changed
   * - ``revelstoke_each.lef``
     - 74,836
     - ``9132eef89a8253a7e6009eb00b4b171414379130121bc4b752c9e90d2b8a962f``
     - changed
   * - ``revelstoke_each.v``
     - 5,520,549
     - ``75798bf0ef13a17f1781a7b706d760bf6221087d7b084ca8b267268dca59aa34``
     - changed
   * - ``revelstoke_each_fast.lib``
     - 350,844
     - ``3844adcd8e878effe55c4c87d23d2081f16dfa7ff8a96cc612f45a461116825d``
     - changed
   * - ``revelstoke_each_fast.spef``
     - 59,691,338
     - ``90426a6de68754c71e1e88dfdf92cea9b6c3d3ec8cf8a11c26ed4018f6c44165``
     - changed
   * - ``revelstoke_each_scan.txt``
     - 1,114
     - ``91e08033c7b7610090a66246c6bc7cb34d9d3bb32567b184a71561efa18279d0``
     - changed
   * - ``revelstoke_each_slow.lib``
     - 355,271
     - ``3e951a5cc744c4b19f393fc581eadfa0e3dd59c13aeece4a25dcccb91547a93c``
     - changed
   * - ``revelstoke_each_slow.spef``
     - 59,691,338
     - ``5a9ad9470c06d38a001b8292e51e99c5f227aaec35ebb6fa31b485296402665e``
     - changed
   * - ``revelstoke_each_supply_pins.txt``
     - 2,463
     - ``caa72f7bdbe91a98941d0a26a8bb518c8b23b161e8a942162697ef44d17edcd0``
     - identical
   * - ``revelstoke_each_typ.lib``
     - 358,051
     - ``4fe5dc41c1547c690838f602bd5f8193dcd72a6505a533a44cce5af437a8d8b1``
     - changed
   * - ``revelstoke_each_typ.spef``
     - 59,691,335
     - ``bfc90f08f3fbe63f3d3d15ba110b2c6579fbd8a3933a11339d751547fd86179e``
     - changed
   * - ``shift_fast.sdc``
     - 2,636
     - ``d89efc013c5259c6dfb9d11c5e1b713f83635ab4645105bd196f942505398bfa``
     - changed
   * - ``shift_slow.sdc``
     - 2,636
     - ``017b3743da1884a30f7ce3edf043de87870cf2de6735aef074b5c4467ced22f4``
     - changed
   * - ``shift_typ.sdc``
     - 2,635
     - ``a67c9ec4c7ae47a7d7264f991824f3757e9b5ffaee0035e14c4ea0955021246e``
     - changed

``revelstoke_each.lef`` against the LEF of release 1.2: the outline, site, pins with
their shapes, layers and order are identical, the OBS section is
identical, and the pins' antenna figures are different (1011 of
1065 lines differ).
