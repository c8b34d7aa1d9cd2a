VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- u_logic/hold3 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- u_logic/state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- u_logic/invert INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- u_slice0 pde_slice + FIXED ( 5000 10000 ) N ;
- u_slice1 pde_slice + FIXED ( 55000 10000 ) N ;
END COMPONENTS

END DESIGN
