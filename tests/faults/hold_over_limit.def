# one hold buffer among four gates, far over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 5 ;
    - u_gate_0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - u_gate_1 sg13g2_nand2_1 + PLACED ( 1920 0 ) N ;
    - u_gate_2 sg13g2_nor2_1 + PLACED ( 3840 0 ) N ;
    - u_gate_3 sg13g2_nor2_1 + PLACED ( 5760 0 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 7680 0 ) N ;
END COMPONENTS
END DESIGN
