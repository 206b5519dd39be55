VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_wiring_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 60000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170 SPACING 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600 ;
END NONDEFAULTRULES

COMPONENTS 5 ;
    - clk_trunk_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 20240 27200 ) N ;
    - clk_tap0 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 70000 10880 ) N ;
    - clk_tap1 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 80000 43520 ) N ;
    - flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 95000 10880 ) N ;
    - flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 95000 43520 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 28020 ) N ;
END PINS

NETS 4 ;
    - clk ( PIN clk ) ( clk_trunk_root A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 400 28020 ) ( 20480 * ) M2M3_PR
      NEW met2 ( 20480 28020 ) ( * 28245 ) M1M2_PR
      NEW met1 ( 20480 28245 ) L1M1_PR_MR ;
    - trunk0 ( clk_trunk_root X ) ( clk_tap0 A ) ( clk_tap1 A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED li1 ( 25000 28020 ) L1M1_PR_MR
      NEW met1 ( 25000 28020 ) M1M2_PR
      NEW met2 ( 25000 28020 ) M2M3_PR
      NEW met3 ( 25000 28020 ) ( 40000 * )
      NEW met3 TAPER ( 40000 28020 ) ( 55000 * )
      NEW met3 ( 55000 28020 ) ( 60000 * ) M3M4_PR
      NEW met4 ( 60000 11925 ) ( * 44565 )
      NEW met3 ( 60000 11925 ) M3M4_PR
      NEW met3 ( 60000 11925 ) ( 60240 * ) M2M3_PR
      NEW met2 ( 60240 11925 ) ( 70240 * ) M1M2_PR
      NEW met1 ( 70240 11925 ) L1M1_PR_MR
      NEW met3 ( 60000 44565 ) M3M4_PR
      NEW met3 ( 60000 44565 ) M2M3_PR
      NEW met2 ( 60000 44565 ) ( 80240 * ) M1M2_PR
      NEW met1 ( 80240 44565 ) L1M1_PR_MR ;
    - leaf0 ( clk_tap0 X ) ( flop0 CLK ) + USE CLOCK
      + ROUTED li1 ( 75000 11700 ) L1M1_PR_MR
      NEW met1 ( 75000 11700 ) ( 95265 * ) ( * 12180 ) L1M1_PR_MR ;
    - leaf1 ( clk_tap1 X ) ( flop1 CLK ) + USE CLOCK
      + ROUTED li1 ( 85000 44340 ) L1M1_PR_MR
      NEW met1 ( 85000 44340 ) ( 95265 * ) ( * 44820 ) L1M1_PR_MR ;
END NETS

END DESIGN
