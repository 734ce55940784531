VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fip_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_slow_0 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_slow_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
