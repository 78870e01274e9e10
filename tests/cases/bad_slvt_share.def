# Six logic cells, two of them SLVT (33%), beside a tap and a filler that the count leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL
      + PLACED ( 2160 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - nor_0 NOR2xp33_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
END COMPONENTS
END DESIGN
