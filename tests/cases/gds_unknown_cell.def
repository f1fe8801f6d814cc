VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bivalve_roc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - u_inv sg13g2_inv_1 + PLACED ( 100320 98280 ) N ;
    - u_spare bivalve_spare_cell + PLACED ( 103200 98280 ) N ;
END COMPONENTS
END DESIGN
