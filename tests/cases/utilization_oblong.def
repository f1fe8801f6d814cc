# Oblong outline with too little logic for the utilization check

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bivalve_roc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3144960 3205440 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 5040 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 362880 2838780 FS DO 5040 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_core.g_link\[0\].u_link_buffer.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 400000 2000000 ) N ;
    - u_core.u_out_fifo.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1800000 500000 ) FS ;
    - u_core.scan_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 900000 ) N ;
    - u_core.gate sg13g2_nand2_1 + PLACED ( 910000 900000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 920000 900000 ) N ;
END COMPONENTS
END DESIGN
