VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dambulla_pta ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2809220 2007360 ) ;
ROW ROW_300 unithd 857320 821440 N DO 4220 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_table_t12.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 771360 ) S ;
    - u_table_t13.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 1254360 ) S ;
    - u_table_t14.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2116000 1585380 ) N ;
    - u_table_t23.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 906860 5440 ) FS ;
    - u_table_t24.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1649960 5440 ) S ;
    - u_code_lookup.u_velocity_table.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2343800 486140 ) N ;
    - u_code_lookup.u_momentum_table.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2343800 1072640 ) N ;
    - u_segment_input.valid_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 400200 300560 ) N ;
    - u_segment_input.valid_buf sky130_fd_sc_hd__buf_1 + PLACED ( 1200420 1500480 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 901830 0 ) N ;
    - st1_valid + NET st1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1200000 2007360 ) S ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met1 RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met2 RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met3 RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met4 RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met5 RECT ( 0 0 ) ( 846860 704480 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 13600 5440 ) ( 13600 2001920 )
      NEW met4 1600 + SHAPE STRIPE ( 900000 5440 ) ( 900000 2001920 ) ;
END SPECIALNETS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_segment_input.valid_reg CLK )
      + ROUTED met2 ( 901830 0 ) ( * 300000 ) via2_1600x480
      NEW met3 ( 901830 300000 ) ( 405000 * ) via2_1600x480
      NEW met2 ( 405000 300000 ) ( * 301920 ) ;
    - st1_valid ( PIN st1_valid ) ( u_segment_input.valid_buf A )
      + ROUTED met2 ( 1200000 2007360 ) ( * 1501840 ) ;
END NETS
END DESIGN
