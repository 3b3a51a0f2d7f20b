VERSION 5.8 ;
DESIGN fqs ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input1 HB4xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _0_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
