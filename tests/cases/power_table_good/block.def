VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_core.value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - u_core.value\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30080 10080 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 50080 10080 ) N ;
    - hold12 sg13g2_dlygate4sd1_1 + PLACED ( 60080 10080 ) N ;
    - clkbuf_leaf_0_clk sg13g2_inv_4 + PLACED ( 70080 10080 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 90080 10080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_core.value\[0\]$_DFF_P_ CLK ) ( u_core.value\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n_q0 ( u_core.value\[0\]$_DFF_P_ Q ) ( _001_ A ) + USE SIGNAL ;
    - n_sum ( _001_ Y ) ( hold12 A ) + USE SIGNAL ;
    - n_hold ( hold12 X ) ( u_core.value\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
