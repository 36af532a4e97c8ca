// the final netlist's macro instances with the block aligner left out
module gnss_rre ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rec[0].u_rec_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rec[1].u_rec_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rec[2].u_rec_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rec[3].u_rec_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[0].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[1].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[2].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[3].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[4].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[5].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[6].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffers.g_rpl[7].u_rpl_collar.g_sp512.u_sram.u_macro ();
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_resampler.u_coef_collar[0].g_sp256.u_sram.u_macro ();
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_resampler.u_coef_collar[1].g_sp256.u_sram.u_macro ();
endmodule
