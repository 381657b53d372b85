# vt_truncated.def : layout cut off inside its component list
# expect: ends inside its COMPONENTS section
VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
