# Slice layout with planted faults for the floorplan check's self-test: a rotated SRAM, an SRAM
# whose pins face the core's edge, a cell inside a keep-out, a pin on the south edge, a chain that
# ends on a synchroniser's first stage and a scan flip-flop on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pde_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182088 168480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3332 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 167130 FS DO 3332 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
 - u_wall fakeram_256x64 + FIXED ( 1080 1080 ) N ;
 - u_turned fakeram_256x64 + FIXED ( 80000 60000 ) W ;
 - u_near BUFx2_ASAP7_75t_R + PLACED ( 18360 5130 ) N ;
 - u_first SDFHx1_ASAP7_75t_R + PLACED ( 100008 150120 ) N ;
 - u_second SDFHx1_ASAP7_75t_R + PLACED ( 110016 150120 ) N ;
 - u_loose SDFHx1_ASAP7_75t_R + PLACED ( 120024 150120 ) N ;
END COMPONENTS
PINS 5 ;
 - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 91008 168240 ) N ;
 - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 152064 168240 ) N ;
 - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 157824 168240 ) N ;
 - det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 120000 0 ) N ;
 - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 130000 168240 ) N ;
END PINS
NETS 6 ;
 - core_clk ( PIN core_clk ) ( u_first CLK ) ( u_second CLK ) ( u_loose CLK ) ;
 - scan_in_0 ( PIN scan_in[0] ) ( u_first SI ) ;
 - chain_0_1 ( u_first QN ) ( u_second SI ) ;
 - scan_out_0 ( PIN scan_out[0] ) ( u_second QN ) ;
 - det_ready ( PIN det_ready ) ( u_near A ) ;
 - busy ( PIN busy ) ( u_near Y ) ;
END NETS
END DESIGN
