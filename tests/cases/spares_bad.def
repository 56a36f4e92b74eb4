VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dambulla_pta ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2809220 2007360 ) ;
ROW ROW_367 unithd 856980 1000960 FS DO 2100 BY 1 STEP 460 0 ;
COMPONENTS 37 ;
    - spare_9_9_flop sky130_fd_sc_hd__sdfrtp_1 + FIRM ( 920000 1000960 ) FS ;
    - spare_9_9_tie sky130_fd_sc_hd__conb_1 + FIRM ( 931960 1000960 ) FS ;
    - spare_9_9_mux_0 sky130_fd_sc_hd__mux2_1 + FIRM ( 933800 1000960 ) FS ;
    - spare_9_9_mux_1 sky130_fd_sc_hd__mux2_1 + FIRM ( 937940 1000960 ) FS ;
    - spare_9_9_and sky130_fd_sc_hd__and2_1 + FIRM ( 942080 1000960 ) FS ;
    - spare_9_9_nand sky130_fd_sc_hd__nand2_1 + FIRM ( 944380 1000960 ) FS ;
    - spare_9_9_nor sky130_fd_sc_hd__nor2_1 + FIRM ( 945760 1000960 ) FS ;
    - spare_9_9_inv sky130_fd_sc_hd__inv_1 + FIRM ( 950360 1000960 ) FS ;
    - spare_9_9_inv_strong sky130_fd_sc_hd__inv_8 + FIRM ( 951740 1000960 ) FS ;
    - spare_10_9_flop sky130_fd_sc_hd__sdfrtp_1 + FIRM ( 1020000 1000960 ) FS ;
    - spare_10_9_tie sky130_fd_sc_hd__conb_1 + FIRM ( 1031960 1000960 ) FS ;
    - spare_10_9_mux_0 sky130_fd_sc_hd__mux2_1 + FIRM ( 1033800 1000960 ) FS ;
    - spare_10_9_mux_1 sky130_fd_sc_hd__mux2_1 + FIRM ( 1037940 1000960 ) FS ;
    - spare_10_9_and sky130_fd_sc_hd__and2_1 + FIRM ( 1042080 1000960 ) FS ;
    - spare_10_9_nand sky130_fd_sc_hd__nand2_1 + FIRM ( 1044380 1000960 ) FS ;
    - spare_10_9_nor sky130_fd_sc_hd__nor2_1 + FIRM ( 1045760 1000960 ) FS ;
    - spare_10_9_xor sky130_fd_sc_hd__xor2_1 + FIRM ( 1047140 1000960 ) FS ;
    - spare_10_9_inv sky130_fd_sc_hd__inv_1 + FIRM ( 1050360 1000960 ) FS ;
    - spare_10_9_inv_strong sky130_fd_sc_hd__inv_8 + FIRM ( 1051740 1000960 ) FS ;
    - spare_11_9_flop sky130_fd_sc_hd__sdfrtp_1 + FIRM ( 1120000 1000960 ) FS ;
    - spare_11_9_tie sky130_fd_sc_hd__conb_1 + FIRM ( 1131960 1000960 ) FS ;
    - spare_11_9_mux_0 sky130_fd_sc_hd__mux2_1 + FIRM ( 1133800 1000960 ) FS ;
    - spare_11_9_mux_1 sky130_fd_sc_hd__mux2_1 + FIRM ( 1137940 1000960 ) FS ;
    - spare_11_9_and sky130_fd_sc_hd__and2_1 + FIRM ( 1142080 1000960 ) FS ;
    - spare_11_9_nand sky130_fd_sc_hd__nand2_1 + FIRM ( 1144380 1000960 ) FS ;
    - spare_11_9_nor sky130_fd_sc_hd__nor2_1 + FIRM ( 1145760 1000960 ) FS ;
    - spare_11_9_xor sky130_fd_sc_hd__xor2_1 + FIRM ( 1147140 1000960 ) FS ;
    - spare_11_9_inv sky130_fd_sc_hd__inv_1 + FIRM ( 1150360 1000960 ) FS ;
    - spare_11_9_inv_strong sky130_fd_sc_hd__inv_8 + FIRM ( 1151740 1000960 ) FS ;
    - spare_gate_2_1_tie sky130_fd_sc_hd__conb_1 + FIRM ( 1200000 1000960 ) FS ;
    - spare_gate_2_1 sky130_fd_sc_hd__sdlclkp_1 + FIRM ( 1202760 1000960 ) FS ;
    - spare_gate_2_1_hold sky130_fd_sc_hd__sdfxtp_1 + FIRM ( 1210000 1000960 ) FS ;
    - clkbuf_0_spare_gate_2_1_clock sky130_fd_sc_hd__clkbuf_1 + PLACED ( 1150000 1000960 ) FS ;
    - spare_gate_3_1_tie sky130_fd_sc_hd__conb_1 + FIRM ( 1250000 1000960 ) FS ;
    - spare_gate_3_1 sky130_fd_sc_hd__sdlclkp_1 + FIRM ( 1252760 1000960 ) FS ;
    - spare_gate_0_0_tie sky130_fd_sc_hd__conb_1 + FIRM ( 1280000 1000960 ) FS ;
    - u_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 1300000 1000960 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 901830 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2600000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2610000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2620000 0 ) N ;
END PINS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ( spare_10_9_flop CLK ) ( spare_gate_2_1 CLK ) ( spare_gate_2_1_hold CLK ) ( spare_gate_3_1 CLK ) ;
    - gated_clock ( u_gate GCLK ) ( spare_9_9_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( u_gate SCE ) ( spare_gate_2_1 SCE ) ( spare_gate_2_1_hold SCE ) ( spare_gate_3_1 SCE ) ;
    - spare_gate_2_1_low ( spare_gate_2_1_tie LO ) ( spare_gate_2_1_hold D ) ;
    - spare_gate_2_1_enable ( spare_gate_2_1_hold Q ) ( spare_gate_2_1 GATE ) ;
    - spare_gate_2_1_clock ( spare_gate_2_1 GCLK ) ( clkbuf_0_spare_gate_2_1_clock A ) ;
    - clknet_0_spare_gate_2_1_clock ( clkbuf_0_spare_gate_2_1_clock X ) ( spare_11_9_flop CLK ) ;
    - spare_gate_3_1_low ( spare_gate_3_1_tie LO ) ;
    - spare_gate_3_1_high ( spare_gate_3_1_tie HI ) ( spare_gate_3_1 GATE ) ;
    - spare_gate_3_1_clock ( spare_gate_3_1 GCLK ) ;
    - spare_gate_0_0_low ( spare_gate_0_0_tie LO ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_9_9_flop SCD ) ;
    - spare_9_9_flop_scan_q ( spare_9_9_flop Q ) ( spare_11_9_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_11_9_flop Q ) ;
    - spare_10_9_flop_scan_q ( spare_10_9_flop Q ) ;
END NETS
END DESIGN
