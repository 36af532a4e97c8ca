.. written by scripts/release_files.py from build/gnss_rre_taps/views

.. list-table:: Hand-off files of run r6
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``gnss_rre.lef``
     - 742594
     - ``c254d2b25baf26a5a65db9f3a31a297a69813115edc8c682f54a2e309aa021cc``
   * - ``gnss_rre_slow.lib``
     - 231494
     - ``7f5fa4f51bb0c10c40afcdba79bfcd8877649bf49ab39fbf931a5363ff23d721``
   * - ``gnss_rre_typ.lib``
     - 231488
     - ``f17454fe904a5e58616a76eff7290816079abc73081a486470f972f4c40e1135``
   * - ``gnss_rre_fast.lib``
     - 231506
     - ``6b18b23f10e7cd4e52d4ad520df2604672d2f460896a06a4e0245c8314cdbf25``
   * - ``func_slow.sdc``
     - 6904
     - ``7e89ae133f8b7039c281bbca5b3cce1eeef78c69e181bd8c178d62adcc21885a``
   * - ``func_typ.sdc``
     - 6909
     - ``6263936863adb842f8e782c07685b149d0937018e08f203dc5e572c5a71941b1``
   * - ``func_fast.sdc``
     - 6958
     - ``b91279967aae88b048e02fc90eb8eb09492bba2ae657beab93c88569c2065088``
   * - ``bist_slow.sdc``
     - 6885
     - ``7fc8560a68ed2a0ce131da5a1736b661f29e43487a64b867712691fbd9ae847f``
   * - ``bist_typ.sdc``
     - 6890
     - ``b2574b33c111a7ada17a6d0f54046eaa2ac1a274d7cff37a662a1a674d5db177``
   * - ``bist_fast.sdc``
     - 6939
     - ``1d0fa3a8167669549a3494937ecabd6951e87cd5818ef3bbdc4dea480b0bbf7e``
   * - ``jtag_slow.sdc``
     - 7979
     - ``e4440eeb413803ea2e71466bc33f202b95bc3e654aaa1ef73ee2a0302fa0117e``
   * - ``jtag_typ.sdc``
     - 7984
     - ``bb172231ad52160fb1033472ff5ac29b4c4e17efc188a73f27e8f09a4961dd05``
   * - ``jtag_fast.sdc``
     - 8033
     - ``f46eec54fc7fd499cf7c444e123a27c9168ba128d339bda88da0c2b984d5c6c7``
   * - ``shift_slow.sdc``
     - 7610
     - ``8c9b17e0abea02e7d2303874bae93b6e3a340ee247d4f3daaa146a50bde124b7``
   * - ``shift_typ.sdc``
     - 7595
     - ``4a88215d919d425d7fdd6b11ba495b5a7427bf1580f574d14787e0c825e19c7b``
   * - ``shift_fast.sdc``
     - 7664
     - ``68604338ac03d4aac098acdb7a13e445d57ca5b5910fc971280b8f25b4706e4e``
   * - ``capture_slow.sdc``
     - 8759
     - ``a78086da47261ec406c748945b3f35919c14b0261f32cc556dc2023ce1344349``
   * - ``capture_typ.sdc``
     - 8744
     - ``485dd3172882f93d58b5062fd6385f6b7dc6c5121c5c38e9211e7742f311afa2``
   * - ``capture_fast.sdc``
     - 8813
     - ``a331d762df881334ebe7ff9f053657fa5184c4c4c0b827ed06f238e80488d78e``
   * - ``scan_chains.json``
     - 1366531
     - ``301d4908dea3dcaaad28eb2367a62cf490250fa97ede1cd8afe141bf3aee1cd4``
   * - ``gnss_rre_bist.json``
     - 14296
     - ``d3caef122395f39e4f362d1cc6ab588729c61bf8953c970efcb2d83f177afc71``
   * - ``gnss_rre_slow.spef``
     - 70604380
     - ``ec0217ad18582b138a930a909cc1fb1086df551a9cd687ae35307704ac2f12e1``
   * - ``gnss_rre_typ.spef``
     - 70604377
     - ``1de63359daa35190732e53aa39c00172fa69cbc21880ffbeabbac072dbe1583a``
   * - ``gnss_rre_fast.spef``
     - 70604380
     - ``85ede9b9d81a8017a7fe053f108f36891bb744855079cad3b4dcf37346a943c8``
   * - ``gnss_rre.v``
     - 9331608
     - ``80764b62f7aba0dbaf9fc95ec6554c09ac0a3489a8d95537f7f1fa4df7835131``
   * - ``gnss_rre.gds``
     - 87495362
     - ``3488a02daa4d02a638b30cf2bfbe38cf4a0518553ecf6ad68414603479c93c29``
