# LIBRARIES
set kit_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The sign-off reads the flow platform's technology LEF, whose via rules are
# named unlike the kit's, and it fails on a DEF that names the kit's rules.
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set platform_lef_dir $platform_dir/lef
set tech_lef       $platform_lef_dir/sg13g2_tech.lef
set cell_lef       $platform_lef_dir/sg13g2_stdcell.lef
set cell_lib_slow  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir       $kit_dir/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set design_top     ova_rx

# ROWS AND TRACKS
set site_name      CoreSite
set site_width     0.48
set row_height     3.78
set manufacturing_grid 0.005
# Metal1 to Metal5 share one grid that fits the cell sites, as the kit's own
# tracks miss it and slow the router.
set track_pitch_x  0.48
set track_pitch_y  0.42
set track_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_pin_layer TopMetal1
set obstruction_layers_lower {Metal1 Metal2 Metal3 Metal4}
set obstruction_layers_upper {Metal5 TopMetal1 TopMetal2}

# MACROS
set sram_large     RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_size(RM_IHPSG13_1P_1024x32_c2_bm_bist) {416.64 336.46}
set sram_size(RM_IHPSG13_1P_256x32_c2_bm_bist)  {416.64 118.78}
set sram_size(RM_IHPSG13_1P_256x16_c2_bm_bist)  {236.8 118.78}
set macro_master(u_twiddle) RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_master(u_taper)   RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_gap        2.40      ;# side by side within a row
set back_to_back_gap 2.52      ;# between the halves of the double row
set record_share   0.55        ;# the record channel's part of the height that the two channels share
set macro_halo       10.0
# The SRAMs' signal pins are on their south edge in R0, so MX faces them north.
set orient_for_facing(south) R0
set orient_for_facing(north) MX

# instances west to east, and where their pins face
set macro_rows {
  north       south {u_rec0 u_rec1 u_rec2}
  upper       north {u_rec3 u_buf0 u_buf1}
  lower       south {u_resp5 u_buf2 u_buf3}
  south       north {u_resp0 u_resp1 u_resp2 u_resp3 u_resp4}
  tables      south {u_twiddle u_taper}
}

# REGIONS
# Registers belong to the first region whose unit prefix their name carries,
# and logic to the region of all the registers that it feeds.
# The placer closes every region to all other cells, so the regions leave
# rows free for the ownership multiplexers and later buffers.
set regions {
  out_fifo   {u_jones_unit.u_fifo}
  front_end  {u_adc_input u_phase_tracker u_farrow_resampler u_record_writer}
  engine     {u_fft_engine u_span_control u_cfg_bridge u_reg_port}
  jones      {u_jones_unit}
}
set settle_reach   150.0       ;# from a keep-out into a region, at legalization

# Every SRAM wrapper has a strip of its own in the rows in front of its
# macro's pin edge, beyond the halo. The macro's read data leaves 7.25 ns
# after the clock at the slow corner, so the output register must stand by
# the pin, and the input registers stand there too.
set strip_rows     8           ;# rows of a strip
set strip_rows_of  {u_rec0 10 u_rec1 10 u_rec2 10 u_rec3 10}  ;# the record wrappers also register the bit mask
set jones_depth    240.0       ;# above the south row's halo
set engine_depth   290.0       ;# below the tables' halo
set front_end_depth 240.0      ;# of the column, below the tables' halo
set free_rows      3           ;# across the record channel, between the front end's two parts

# PINS
set pin_width      0.20
set pin_length     0.80
set pin_clearance  5.0         ;# from macro edges and die corners
set pin_pitch_max  8           ;# tracks
# group, edge, layer, then ports with their widths in the order they are laid
set pin_groups {
  adc_stream  notch  Metal3 {clk_core 1 rst_core_n 1 s_adc_tvalid 1 s_adc_tuser 2 s_adc_tlast 1 s_adc_tdata 48}
  register    west   Metal3 {clk_reg 1 rst_reg_n 1 reg_req 1 reg_we 1 reg_addr 10 reg_wdata 32 reg_rdata 32 reg_ack 1}
  test        west   Metal3 {scan_en 1 test_mode 1 scan_in 8 scan_out 8}
  results     south  Metal2 {m_res_tvalid 1 m_res_tready 1 m_res_tuser 2 m_res_tlast 1 m_res_tdata 64}
}
# The notch obstruction stands 1 um off the ADC pins' edge on the signal
# layers, for spacing. On the grid layers it reaches halfway into the core
# margin instead, which keeps the straps clear of the pins and of the last rails.
set notch_obstruction_setback 1.0

# POWER GRID
set rail_width     0.44
# Metal5 runs along the rows as Metal1 does, so its straps lie on the rails
# (VSS on even row edges, VDD on odd ones) and join them by stacked vias.
set strap5_width   1.60
set strap5_pitch   [expr {10 * $row_height}]
set strap5_offset  [expr {2 * $row_height - $strap5_width / 2}]
set strap5_spacing [expr {$row_height - $strap5_width}]
set top_strap_width  4.00
set top_strap_pitch  75.60
set top_strap_offset 28.00
set power_net      VDD
set ground_net     VSS

# SCAN
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {
  0 clk_core  1 clk_core  2 clk_core  3 clk_core  4 clk_core  5 clk_core  6 clk_core
  7 clk_reg
}
set scan_balance   0.05
set clock_gate_cells {sg13g2_slgcp_1}
# first stages of the two-stage synchronizers, by register name
set sync_first_stage_patterns {*sync*.stage1* *sync*/stage1*}

# PLACEMENT AND TIMING
set place_density  0.60
set max_wire_length 400.0      ;# um, the wires to the west macros' wrappers run a millimetre
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set utilization_target 0.50
# A revision file, read before this one, can set a band of its own.
if {![info exists utilization_band]} {
  set utilization_band {0.49 0.51}
}
