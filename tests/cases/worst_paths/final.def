VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN paths_mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 18 ;
    - clkbuf_0_clk_core sg13g2_buf_16 + SOURCE TIMING + PLACED ( 100000 50000 ) N ;
    - clkbuf_0_clk_reg sg13g2_buf_8 + SOURCE TIMING + PLACED ( 190000 70000 ) N ;
    - u_ctrl.state$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 150000 60000 ) N ;
    - _001_ sg13g2_nor2_1 + PLACED ( 120000 60000 ) N ;
    - max_length1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 60000 60000 ) FS ;
    - u_mem.addr_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 40000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 20000 36000 ) FS ;
    - u_mem.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_mem.dout\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 36000 ) FS ;
    - _002_ sg13g2_xor2_1 + PLACED ( 90000 40000 ) N ;
    - _007_ sg13g2_and2_1 + PLACED ( 100000 30000 ) N ;
    - u_calc.acc\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160000 40000 ) N ;
    - u_calc.acc\[1\]$_DFF_P_ sg13g2_sdfrbpq_1
      + PLACED ( 170000 30000 ) FS ;
    - u_reg.cfg$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 180000 80000 ) N ;
    - u_rst.stage2$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100000 90000 ) FS ;
    - rbuf1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 115000 90000 ) FS ;
    - rbuf2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 130000 90000 ) FS ;
    - rbuf3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 145000 90000 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -400 ) ( 100 400 )
        + PLACED ( 100000 400 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 199600 70000 ) W ;
    - reg_wdata + NET reg_wdata + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 199600 80000 ) W ;
END PINS
NETS 18 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED Metal3 ( 100000 400 ) ( * 50000 ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_ctrl.state$_DFF_P_ CLK ) ( u_mem.addr_q\[0\]$_DFF_P_ CLK )
      ( u_mem.u_macro A_CLK ) ( u_mem.dout\[0\]$_DFF_P_ CLK ) ( u_calc.acc\[0\]$_DFF_P_ CLK )
      ( u_calc.acc\[1\]$_DFF_P_ CLK ) ( u_rst.stage2$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( clkbuf_0_clk_reg A ) + USE CLOCK ;
    - clknet_0_clk_reg ( clkbuf_0_clk_reg X ) ( u_reg.cfg$_DFF_P_ CLK ) + USE CLOCK ;
    - u_ctrl.state ( u_ctrl.state$_DFF_P_ Q ) ( _001_ A ) ( _002_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 150000 60000 ) ( 120000 * )
      NEW Metal3 ( 120000 60000 ) ( * 40000 )
      NEW Metal2 ( 120000 40000 ) ( 90000 * )
      NEW Metal2 ( 120000 60000 ) Via2_YX
      NEW Metal2 ( 150000 60000 ) RECT ( -100 45 100 565 ) ;
    - _003_ ( _001_ Y ) ( max_length1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 120000 60000 ) ( 60000 * ) ;
    - _004_ ( max_length1 X ) ( u_mem.addr_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 60000 ) ( * 36000 ) ( 20000 * )
      NEW Metal1 ( 20000 36000 ) Via1_XY ;
    - u_mem.addr_q\[0\] ( u_mem.addr_q\[0\]$_DFF_P_ Q ) ( hold1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 40000 ) ( * 36000 ) ;
    - _005_ ( hold1 X ) ( u_mem.u_macro A_ADDR[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 36000 ) ( * 26000 ) ;
    - _000_ ( u_mem.u_macro A_DOUT[0] ) ( u_mem.dout\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 30000 26000 ) ( * 36000 ) ;
    - u_mem.dout\[0\] ( u_mem.dout\[0\]$_DFF_P_ Q ) ( _002_ A ) ( _007_ A ) + USE SIGNAL
      + ROUTED Metal3 ( 30000 36000 ) ( 90000 * )
      NEW Metal2 ( 90000 36000 ) ( * 40000 )
      NEW Metal2 ( 100000 30000 ) ( * 36000 )
      NEW Metal3 ( 90000 36000 ) ( 100000 * ) ;
    - _006_ ( _002_ X ) ( u_calc.acc\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 90000 40000 ) ( 160000 * ) ;
    - _008_ ( _007_ X ) ( u_calc.acc\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 100000 30000 ) ( 170000 * ) ;
    - reg_wdata ( PIN reg_wdata ) ( u_reg.cfg$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 199600 80000 ) ( 180000 * ) ;
    - rst_core ( u_rst.stage2$_DFF_PN0_ Q ) ( rbuf1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 100000 90000 ) ( 115000 * ) ;
    - rst_1 ( rbuf1 X ) ( rbuf2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 115000 90000 ) ( 130000 * ) ;
    - rst_2 ( rbuf2 X ) ( rbuf3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 130000 90000 ) ( 145000 * ) ;
    - rst_3 ( rbuf3 X ) ( u_ctrl.state$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal3 ( 145000 90000 ) ( 150000 * )
      NEW Metal2 ( 150000 90000 ) ( * 60000 ) ;
END NETS
END DESIGN
