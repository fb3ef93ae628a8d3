VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 38 ;
    - top_l0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - top_l1 INVx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - top_l2 BUFx4f_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - top_l3 AO21x1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - top_l4 OA21x2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - top_l5 NOR2xp33_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - top_l6 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - top_s0 NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - top_s1 INVx2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - top_s2 BUFx4f_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 11000 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 13000 0 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 16000 0 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 17000 0 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 18000 0 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 19000 0 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 3000 270 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 4000 270 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 5000 270 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 6000 270 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 7000 270 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 8000 270 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 9000 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 10000 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 11000 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 12000 270 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 13000 270 ) N ;
    - u_block0 mcr_block + PLACED ( 14000 270 ) N ;
    - u_block1 mcr_block + PLACED ( 15000 270 ) N ;
    - u_block2 mcr_block + PLACED ( 16000 270 ) N ;
    - u_block3 mcr_block + PLACED ( 17000 270 ) N ;
END COMPONENTS
END DESIGN
