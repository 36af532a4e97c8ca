.. written by scripts/release_files.py from build/gnss_rre_dac/views

.. list-table:: Hand-off files of run release 2.1
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``gnss_rre.lef``
     - 661523
     - ``6096f7e83a636389d99c20f74c8e8e79e9cf0373d0ba0a4d9b774f943f46b01b``
   * - ``gnss_rre_slow.lib``
     - 231501
     - ``9ad007f52dcda48cf2c9d74b80330528c175e7516d440efdd4127e678fe184a5``
   * - ``gnss_rre_typ.lib``
     - 231489
     - ``ec0e16efc35621e8d97d09d68871a1cb6c4f975fe4d305ded08be6e6dcc3daec``
   * - ``gnss_rre_fast.lib``
     - 231506
     - ``b003e925a2f3994f54b71fa19fda5513feb3407bcafceec834e149b5efbdd65d``
   * - ``func_slow.sdc``
     - 6661
     - ``ca0d7e2aeaba0e3693d95bf6b581af3354c61e687432e977b58e98895ceaa557``
   * - ``func_typ.sdc``
     - 6962
     - ``a6d028b35ca1e9acf77896e7ce1e89757cab27e8d97cd69134c9ff6f200d9d2d``
   * - ``func_fast.sdc``
     - 6896
     - ``9a0ba46774d5210d62c980bc27b2fb1a10442c980a33f86ee577fa0636afc031``
   * - ``bist_slow.sdc``
     - 6642
     - ``0b61c539cbe4e2f93fdea1334917bffc494e22124f660edf42b3a94c3b7a19dc``
   * - ``bist_typ.sdc``
     - 6943
     - ``73759ae3abf1db1555db92cc4e59c746d2cd53d2874feec767e980516be91bf5``
   * - ``bist_fast.sdc``
     - 6877
     - ``58466c9acc4714c804cd088f22a8da17297654f153d5e95d11b8142c75bc3b44``
   * - ``jtag_slow.sdc``
     - 7736
     - ``b4003f1985dc76afa3aa246080d34492c076ec019bd29f8a3d65599fccbe4e71``
   * - ``jtag_typ.sdc``
     - 8037
     - ``1c3a2fc25d24fbdba6fe296ea3b463c3a652423231473a1144a74031157447a1``
   * - ``jtag_fast.sdc``
     - 7971
     - ``c6ce221372333b414194ac24e60c7ae9fb893387b3a7322194d8ce433a736038``
   * - ``shift_slow.sdc``
     - 7635
     - ``1f91091cf79cf941b6cda30e1014ac95d50e47beb645d0fadce04f35cec17f3f``
   * - ``shift_typ.sdc``
     - 8072
     - ``faec0b7fb92c908cca6492a480281b75e40bd6bf2caee86c7dde29dbf9dfb99a``
   * - ``shift_fast.sdc``
     - 7946
     - ``cf5b88283aec4a265fc96c4ac18538be11eb6433baa675b3b248a5442375bc52``
   * - ``capture_slow.sdc``
     - 9278
     - ``44c399cc03726ef2d27525b021e055c5fa75461a34ef1327d778aba4e4a5c58e``
   * - ``capture_typ.sdc``
     - 9715
     - ``979c27e69bdc4f154ef81c4ead3961b95f80242ea76f41125ec7a3a2b1da8797``
   * - ``capture_fast.sdc``
     - 9589
     - ``15ea036138cd7053e3abd1bfdcd924b217382212baba59cbd43a6859883122f2``
   * - ``scan_chains.json``
     - 1597792
     - ``e0c1c02e628b8b3d131229f05d14d728ba101358a9b80b8dc3aaa083ca4e0a22``
   * - ``gnss_rre_bist.json``
     - 14296
     - ``d3caef122395f39e4f362d1cc6ab588729c61bf8953c970efcb2d83f177afc71``
   * - ``gnss_rre_slow.spef``
     - 68708972
     - ``d977f9111633f68712eae81ed0752e4f10066ce8a4b3781d1c32450fdc460377``
   * - ``gnss_rre_typ.spef``
     - 68708969
     - ``2862a549a79ec4975e81474abe7a6a2f19ff4bbc78de4079aeb6d4faef05b096``
   * - ``gnss_rre_fast.spef``
     - 68708972
     - ``08c8f22a0fe1c5b53d162ba14410f46b7d41ec840b3ea3de0941993319c562b5``
   * - ``gnss_rre.v``
     - 9349092
     - ``299e83a6443779eaca7b8551eec3151a35cb82c6ff3f43ced0c35aa60b505682``
   * - ``gnss_rre.gds``
     - 87135740
     - ``abfc9e2dca9ba54232f30d7eb4530bd9a739b81ab4f1ae724741528423b5f02f``
