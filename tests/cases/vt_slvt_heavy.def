# vt_slvt_heavy.def : three SLVT cells of five, beside taps, fill and a macro
# expect: slvt_share_pct 60.00 (limit 35) MISS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - ram_0 fakeregfile_64x64 + FIXED ( 8000 8000 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - buf_1 BUFx4_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
END COMPONENTS
END DESIGN
