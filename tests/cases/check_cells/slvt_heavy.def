VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 30000 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_R + PLACED ( 25000 2160 ) N ;
    - inv_0 INVx2_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - inv_1 INVx2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 17000 2160 ) N ;
END COMPONENTS
END DESIGN
