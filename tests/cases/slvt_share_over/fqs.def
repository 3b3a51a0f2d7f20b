VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 20 ;
    - u_logic_0 INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_logic_2 BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_logic_3 INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_logic_5 BUFx4_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_logic_6 INVx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_logic_7 NOR2xp33_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - u_logic_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_logic_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6534 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6588 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6642 1080 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6696 1080 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6723 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6750 1080 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6858 1080 ) N ;
END COMPONENTS
END DESIGN
