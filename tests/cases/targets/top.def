VERSION 5.8 ;
DESIGN pac_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- port_buffer_0 HB4xp67_ASAP7_75t_R + PLACED ( 1000 240000 ) N ;
- rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 2000 240000 ) N ;
- u_req_port.port_line\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 240000 ) N ;
END COMPONENTS
NETS 3 ;
- req_data[0] ( PIN req_data[0] ) ( port_buffer_0 A ) + USE SIGNAL ;
- port_net_0 ( port_buffer_0 Y ) ( rebuffer1 A ) + USE SIGNAL ;
- net1 ( rebuffer1 Y ) ( u_req_port.port_line\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
