# MINIATURE SETTINGS
set sram_large RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_rows {
  north       south {u_rec0}
  upper       north {u_rec3}
  lower       south {u_resp5}
  south       north {u_resp0}
  tables      south {}
}
set regions {}
set front_end_depth 0.0
set engine_depth   20.0
set jones_depth    10.0
set pin_groups {
  adc_stream  notch  Metal3 {clk_core 1 rst_core_n 1}
  register    west   Metal3 {clk_reg 1 rst_reg_n 1}
  test        west   Metal3 {scan_en 1 test_mode 1 scan_in 8 scan_out 8}
  results     south  Metal2 {m_res_tvalid 1}
}
