# ==========================================================================
# hold_buffers_heavy.def
# Layout in which hold buffers take half the cell area
# ==========================================================================
# Deliberate test input: one hold buffer by name, one delay cell and two
# logic cells, so the hold buffers hold far over the specification's 8% of
# the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dorado ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_delay HB4xp67_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_first INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_second NAND2x1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
