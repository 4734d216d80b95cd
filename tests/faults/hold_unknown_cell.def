# a delay cell off the approved list, which the restricted views do not hold
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 2 ;
    - u_gate_0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1920 0 ) N ;
END COMPONENTS
END DESIGN
