VERSION 5.8 ;
DESIGN over_limit ;
COMPONENTS 4 ;
- u1 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u2 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
