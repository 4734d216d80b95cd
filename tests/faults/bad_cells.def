# deliberate test input: the same two unapproved cells in a placed layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 5 ;
    - u_all sg13g2_nand4_1 + PLACED ( 960 3780 ) N ;
    - u_hold sg13g2_dlygate4sd3_1 + PLACED ( 5760 3780 ) N ;
    - q_reg\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 960 7560 ) FS ;
    - u_out sg13g2_buf_2 + PLACED ( 14400 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 13440 7560 ) FS ;
END COMPONENTS
END DESIGN
