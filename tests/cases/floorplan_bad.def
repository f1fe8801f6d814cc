# Floorplan with faults for the floorplan check

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bivalve_roc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3205440 3205440 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 5166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 362880 2838780 FS DO 5166 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_core.g_link\[2\].u_link_buffer.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1287360 1916460 ) N ;
    - u_core.g_link\[3\].u_link_buffer.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2000000 1916460 ) FS ;
    - u_core.plain_flop sg13g2_dfrbpq_1 + PLACED ( 1300000 1910000 ) N ;
    - u_core.scan_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 900000 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 2885440 1600000 ) W ;
    - u_pad_busy sg13g2_IOPadOut16mA + FIXED ( 600000 140000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1277360 1906460 ) ( 2081840 2262920 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
    - busy ( PIN busy ) ( u_pad_busy pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
