VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fip_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343548 174150 ) ;
COMPONENTS 2 ;
    - u_registers.ctl_ack SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_registers.ctl_req_sync SDFHx1_ASAP7_75t_R + PLACED ( 20000 20270
END DESIGN
