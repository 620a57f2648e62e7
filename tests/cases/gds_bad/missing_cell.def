VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10080 7560 ) ;
COMPONENTS 1 ;
    - u_inverter sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
END COMPONENTS
END DESIGN
