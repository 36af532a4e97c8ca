.. written by scripts/release_files.py from build/gnss_rre/views

.. list-table:: Hand-off files of run r5
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``gnss_rre.lef``
     - 741297
     - ``5f9ad07cd305505835ba6d57d7af222a76047115ebfe101edd035abf9d69f4c1``
   * - ``gnss_rre_slow.lib``
     - 231494
     - ``7f5fa4f51bb0c10c40afcdba79bfcd8877649bf49ab39fbf931a5363ff23d721``
   * - ``gnss_rre_typ.lib``
     - 231488
     - ``f17454fe904a5e58616a76eff7290816079abc73081a486470f972f4c40e1135``
   * - ``gnss_rre_fast.lib``
     - 231506
     - ``6b18b23f10e7cd4e52d4ad520df2604672d2f460896a06a4e0245c8314cdbf25``
   * - ``func.sdc``
     - 815
     - ``f08d6be9351e28b1e64e876e1c8ed586036343aa80cb712446e7cb30f87c99d3``
   * - ``bist.sdc``
     - 796
     - ``3960a28b4c5a83610a875d7711f1240559a1f0dbd370a72c7bf81f6528139fce``
   * - ``jtag.sdc``
     - 630
     - ``2ab5c06cf60351e94e5ef9ab0c7caa0ccad0b41631ec43314000ad6a645f41a0``
   * - ``shift.sdc``
     - 796
     - ``8bb3e25eab0bfbc3b08ed1218fe33ae703789b5e117439a5379e7345c2932c8e``
   * - ``capture.sdc``
     - 474
     - ``4b8161e1ce5f5d22d9182fcbaffcdecdb699f4d07569585934ec15673e195ae6``
   * - ``ports.tcl``
     - 6740
     - ``725490994b712ee20f147b1f5e736a1ee4ba8837d6f6350d5a2ae14d1d625be1``
   * - ``scan_chains.json``
     - 1366531
     - ``301d4908dea3dcaaad28eb2367a62cf490250fa97ede1cd8afe141bf3aee1cd4``
   * - ``gnss_rre_bist.json``
     - 14296
     - ``d3caef122395f39e4f362d1cc6ab588729c61bf8953c970efcb2d83f177afc71``
   * - ``gnss_rre_slow.spef``
     - 70604385
     - ``c93ac66c7e87ff6dba6e912f9aa233e44353441f2460cc3967e17516d2d86b71``
   * - ``gnss_rre_typ.spef``
     - 70604382
     - ``4d406bd106e20f8cf386213bf145196a1d43fd1457edfc860109f81b76e67b1a``
   * - ``gnss_rre_fast.spef``
     - 70604385
     - ``8d720b346e9816225c554e4f9e62f384385b3778f5862cb98d3a3bf41c9bf985``
   * - ``gnss_rre.v``
     - 9054688
     - ``847fbebf841012ad45e410d9f6656bde8cec69f4beca8c9580821a06e38cc1a6``
   * - ``gnss_rre.gds``
     - 87523348
     - ``5bf3b389f0cc4b98122479c8b38d5ba1f495b032b4f06452b1a13725d9c969c3``
