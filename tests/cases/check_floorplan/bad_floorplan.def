# =============================================================================
# bad_floorplan.def
# Floorplan that check_floorplan must reject
# =============================================================================
#
# The die is a 256 x 160 rectangle with no keep-out over the notch, a line
# bank stands in the notch, a run pin sits on the top edge and a functional
# flop has no scan twin. There is one scan input and no supply net.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warmouth_mtt ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 256000 160000 ) ;

COMPONENTS 2 ;
  - u_line_store/line_bank0/macro fakeram_256x128 + FIXED ( 200000 2000 ) N ;
  - u_slot_table/head_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
END COMPONENTS

PINS 2 ;
  - run_valid + NET run_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100020 159958 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60020 159958 ) N ;
END PINS

NETS 2 ;
  - run_valid ( PIN run_valid ) ( u_slot_table/head_reg QN ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_slot_table/head_reg D ) ;
END NETS

END DESIGN
