.. written by scripts/release_files.py from build/gnss_rre/views

.. list-table:: Hand-off files of run release 2.0
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``gnss_rre.lef``
     - 664383
     - ``2d2fb064233e1f7a3adc1add81cc141d0f7461b98527788d4d99e337e4b4bd4b``
   * - ``gnss_rre_slow.lib``
     - 231501
     - ``36984fab71a4f71ae5f7118b5541b43936be9dbcdc7ea430295867eb78a0ae54``
   * - ``gnss_rre_typ.lib``
     - 231489
     - ``e599bd76fb4189f15d6fb8c5db7bdbb83b93de30e76ba57cba02463d20697711``
   * - ``gnss_rre_fast.lib``
     - 231504
     - ``2e00d6fd9956fb7a4af7d7a1c09c9b6b2864e3efbab08be94c037d721ac84b06``
   * - ``func_slow.sdc``
     - 6976
     - ``14f74467fd06a51ebb7756895c7c2a6c6b2150a67c24d4e9b6ea2ac62da4bf2a``
   * - ``func_typ.sdc``
     - 6737
     - ``2a1295ea059b96734fbde258fd28118248f35cac7ec365b44e0fb062cedfd786``
   * - ``func_fast.sdc``
     - 7040
     - ``8f2ad107ad4601e9b37f6e31c52dc179140abc5bb1c22c5a9adbd50dc759e230``
   * - ``bist_slow.sdc``
     - 6957
     - ``3057756b1444c6c40a9603f4b44a87bea912ccbfe33da4150d17371bb86d0567``
   * - ``bist_typ.sdc``
     - 6718
     - ``e6a5f985461cb1e2c5d75af31857344111bc934b7cc2cf0807072cac34c6a416``
   * - ``bist_fast.sdc``
     - 7021
     - ``2c936bf7069a35f3022743f27b76b2330cdbda138a2e2ddb650435c1cb77f871``
   * - ``jtag_slow.sdc``
     - 8051
     - ``fce70a39b9459ff92a6f09e74e0a4f71762f247cdd0c46164302d86a3b3ea16f``
   * - ``jtag_typ.sdc``
     - 7812
     - ``b52468d1a32cfeaee7da02188ca58cdfbbe2d1a1294137d59066e4f5f84bd913``
   * - ``jtag_fast.sdc``
     - 8115
     - ``1c0bb87841f40a9623f83394ce7c8b675eb4806abe9d1e75de26facde202ef1f``
   * - ``shift_slow.sdc``
     - 8090
     - ``f289426f5cd74ea8810eae9b1f42bf264d576d87cfb854a720d5170377e94dc7``
   * - ``shift_typ.sdc``
     - 7747
     - ``8dc3cc35dc872559e880a6710356cbcbe900655f46c9c1fcb16838cc34106621``
   * - ``shift_fast.sdc``
     - 8154
     - ``f25751e1f470eb0bab098feada95aacffa05d571733b44fb3b425d7c24b3ba15``
   * - ``capture_slow.sdc``
     - 9733
     - ``41f55ad8955ab8e44b598786c2b2cbdef466ac078043fcb1bb72ee4405508634``
   * - ``capture_typ.sdc``
     - 9390
     - ``f6905f5dcdfcac36dfdf4e466db91e82163f2c32b79899c0aba6d52376ece386``
   * - ``capture_fast.sdc``
     - 9797
     - ``1f23bee15c5c57b0786a036f0e34f51068f31e8d87b91c993f4dd29fe0909cf9``
   * - ``scan_chains.json``
     - 1597399
     - ``e91f1c01c03ae12b0dc33cde0caebe1339233f68119e0a028837d666614c7472``
   * - ``gnss_rre_bist.json``
     - 14296
     - ``d3caef122395f39e4f362d1cc6ab588729c61bf8953c970efcb2d83f177afc71``
   * - ``gnss_rre_slow.spef``
     - 68023170
     - ``56d1d10f0339f6436ee6803db52a0e17450d529aa74e1ce3b34ebdd39b30975c``
   * - ``gnss_rre_typ.spef``
     - 68023167
     - ``b91fe8e5d02d1b44d3b58a97f871e42a5df99f2ce000808010fa5a710e6afbb6``
   * - ``gnss_rre_fast.spef``
     - 68023170
     - ``26ad1bf58848899a901073df37960eb67c71dd0c23c2f34139fc40736cc1a05f``
   * - ``gnss_rre.v``
     - 9307917
     - ``08cd91fa76bec80ffef0f8d37899211350307d2f10f244c773fd069ef5add403``
   * - ``gnss_rre.gds``
     - 86474626
     - ``4fe04f37210bb9c69972b0492070f8a24de8af118740f8969521391f368055b5``
