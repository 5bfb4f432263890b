# Floorplan check input with known faults: L7 stands unmirrored (N) in the south row,
# a flop lies inside the halo of CDF0, tag_valid sits on the north edge, scan_out[7] is
# drawn on met5, chain 6 mixes clk_core and clk_ring, chain 7 runs on clk_core, and the
# core holds little but macros.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4340560 1215840 ) ;
ROW ROW_0 unithd 10120 10880 N DO 9392 BY 1 STEP 460 0 ;
ROW ROW_438 unithd 10120 1202240 FS DO 9392 BY 1 STEP 460 0 ;
COMPONENTS 24 ;
    - u_delay.g_table\[0\].u_cdf.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 610420 736560 ) N ;
    - u_delay.g_table\[1\].u_cdf.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1353780 736560 ) N ;
    - u_jitter.g_state\[0\].u_fs.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2097140 736560 ) N ;
    - u_jitter.g_state\[1\].u_fs.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2840500 736560 ) N ;
    - u_heap.u_l6.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1510180 86300 ) FS ;
    - u_heap.u_l7.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2090240 86300 ) N ;
    - u_heap.u_l8.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2670300 86300 ) FS ;
    - u_heap.u_l9.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3250360 67260 ) FS ;
    - chain0_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 603000 742000 ) N ;
    - chain0_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 320240 609280 ) N ;
    - chain1_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700000 609280 ) N ;
    - chain1_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 720240 609280 ) N ;
    - chain2_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1100000 609280 ) N ;
    - chain2_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1120240 609280 ) N ;
    - chain3_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 609280 ) N ;
    - chain3_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1520240 609280 ) N ;
    - chain4_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1900000 609280 ) N ;
    - chain4_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1920240 609280 ) N ;
    - chain5_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2300000 609280 ) N ;
    - chain5_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2320240 609280 ) N ;
    - chain6_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2700000 609280 ) N ;
    - chain6_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2720240 609280 ) N ;
    - chain7_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 3100000 609280 ) N ;
    - chain7_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 3120240 609280 ) N ;
END COMPONENTS
PINS 19 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 2067010 1215340 ) S ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 560280 ) E ;
    - tag_valid + NET tag_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 4000000 1215340 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 620000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 700000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 630000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 710000 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 640000 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 720000 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 650000 ) E ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 730000 ) E ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 660000 ) E ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 740000 ) E ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 670000 ) E ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 750000 ) E ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 680000 ) E ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 760000 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 690000 ) E ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 500 770000 ) E ;
END PINS
NETS 27 ;
    - clk_core ( PIN clk_core ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain1_a CLK ) ( chain1_b CLK ) ( chain2_a CLK ) ( chain2_b CLK ) ( chain3_a CLK ) ( chain3_b CLK ) ( chain4_a CLK ) ( chain4_b CLK ) ( chain5_a CLK ) ( chain5_b CLK ) ( chain6_a CLK ) ( chain7_a CLK ) ( chain7_b CLK ) + USE CLOCK ;
    - clk_ring ( PIN clk_ring ) ( chain6_b CLK ) + USE CLOCK ;
    - tag_valid ( PIN tag_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) + USE SIGNAL ;
    - chain0_link ( chain0_a Q ) ( chain0_b SCD ) + USE SIGNAL ;
    - scan_out[0] ( chain0_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SCD ) + USE SIGNAL ;
    - chain1_link ( chain1_a Q ) ( chain1_b SCD ) + USE SIGNAL ;
    - scan_out[1] ( chain1_b Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SCD ) + USE SIGNAL ;
    - chain2_link ( chain2_a Q ) ( chain2_b SCD ) + USE SIGNAL ;
    - scan_out[2] ( chain2_b Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SCD ) + USE SIGNAL ;
    - chain3_link ( chain3_a Q ) ( chain3_b SCD ) + USE SIGNAL ;
    - scan_out[3] ( chain3_b Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_a SCD ) + USE SIGNAL ;
    - chain4_link ( chain4_a Q ) ( chain4_b SCD ) + USE SIGNAL ;
    - scan_out[4] ( chain4_b Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_a SCD ) + USE SIGNAL ;
    - chain5_link ( chain5_a Q ) ( chain5_b SCD ) + USE SIGNAL ;
    - scan_out[5] ( chain5_b Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_a SCD ) + USE SIGNAL ;
    - chain6_link ( chain6_a Q ) ( chain6_b SCD ) + USE SIGNAL ;
    - scan_out[6] ( chain6_b Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_a SCD ) + USE SIGNAL ;
    - chain7_link ( chain7_a Q ) ( chain7_b SCD ) + USE SIGNAL ;
    - scan_out[7] ( chain7_b Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
