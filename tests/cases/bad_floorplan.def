# ============================================================================
# bad_floorplan.def: a partition floorplan that breaks its targets
# ============================================================================
# wider than tall, two macros only and unmirrored, a lane pin on the north
# edge, a cell inside a halo, and a scan chain cut after its first flip-flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilb_port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 5 ;
    - u_lane0.u_table0.u_macro fakeregfile_128x64 + FIXED ( 540 540 ) N ;
    - u_lane1.u_table0.u_macro fakeregfile_128x64 + FIXED ( 51100 540 ) N ;
    - u_lane0.stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 9000 10000 ) N ;
    - u_lane0.stage\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_lane0.valid DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 10000 39904 ) N ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 40000 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 29000 39904 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 31000 39904 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.stage\[0\] SI ) ;
    - chain_0 ( u_lane0.stage\[0\] QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane0.stage\[1\] QN ) ;
    - lane_valid[0] ( PIN lane_valid[0] ) ( u_lane0.valid D ) ;
END NETS
END DESIGN
