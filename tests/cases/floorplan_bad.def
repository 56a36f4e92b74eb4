VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dambulla_pta ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2809220 2007360 ) ;
ROW ROW_0 unithd 10120 5440 FS DO 6063 BY 1 STEP 460 0 ;
ROW ROW_300 unithd 856980 821440 N DO 4221 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_table_t12.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 771360 ) S ;
    - u_table_t13.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 1254360 ) S ;
    - u_table_t14.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2382560 1318840 ) E ;
    - u_table_t23.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 906860 5440 ) FS ;
    - u_table_t24.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1649960 5440 ) S ;
    - u_code_lookup.u_velocity_table.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2343800 486140 ) N ;
    - u_code_lookup.u_momentum_table.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2343800 1072640 ) N ;
    - u_segment_input.valid_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 400200 300560 ) N ;
    - u_segment_input.valid_buf sky130_fd_sc_hd__buf_1 + PLACED ( 1200420 1500480 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 901830 0 ) N ;
    - st1_valid + NET st1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2500000 0 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 2809220 1000000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2600000 0 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 0 0 ) ( 846860 704480 ) ;
    - LAYER met1 RECT ( 0 0 ) ( 846860 704480 ) ;
END BLOCKAGES
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_segment_input.valid_reg CLK ) ;
    - st1_valid ( PIN st1_valid ) ( u_segment_input.valid_buf A ) ;
    - cand_valid ( PIN cand_valid ) ( u_segment_input.valid_reg Q ) ;
END NETS
END DESIGN
