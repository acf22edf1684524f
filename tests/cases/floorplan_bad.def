VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN steatite_pcl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 3510 FS DO 2140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 3780 N DO 2140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 4050 FS DO 2140 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_lookup.u_leaf_match.g_slot\[0\].u_memory.u_macro fakeram7_256x256 + FIXED ( 40000 4000 ) FS ;
- u_key_data_register SDFHx1_ASAP7_75t_L + PLACED ( 39000 3780 ) N ;
- u_stray DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 3510 ) FS ;
END COMPONENTS
PINS 3 ;
- key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -200 -12 ) ( 200 12 )
    + PLACED ( 60000 120000 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M9 ( -12 -200 ) ( 12 200 )
    + PLACED ( 60000 120000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -200 -12 ) ( 200 12 )
    + PLACED ( 0 60000 ) E ;
END PINS
NETS 3 ;
- key_data[0] ( PIN key_data[0] ) ( u_key_data_register D ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
