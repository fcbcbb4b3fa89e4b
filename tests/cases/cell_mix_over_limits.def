# Bad input of scripts/cell_mix.py: 4 of 10 cells are SLVT (40%) and the two
# hold buffers take 8.1% of the cell area, so the check must fail on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 11 ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4158 0 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 4482 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 4806 0 ) N ;
    - and_0 AND2x2_ASAP7_75t_SL + PLACED ( 4968 0 ) N ;
    - nand_2 NAND2x1_ASAP7_75t_SL
      + PLACED ( 5292 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 5616 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 5886 0 ) N ;
END COMPONENTS
END DESIGN
