# Hand-written layout with three registers and two spare groups: spare_check.py must pass
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 21 ;
    - u_link_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_link_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 35000 ) FS ;
    - u_ring_2 SDFHx1_ASAP7_75t_L + PLACED ( 70000 20000 ) E ;
    - u_hold_latch DHLx1_ASAP7_75t_L + PLACED ( 90000 45000 ) N ;
    - u_clock_gate ICGx1_ASAP7_75t_L + PLACED ( 95000 5000 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 32000 35000 ) FS ;
    - u_buf_2 BUFx2_ASAP7_75t_L
      + SOURCE NETLIST
      + PLACED ( 72000 20000 ) N ;
    - spare_g01_nand2_0 NAND2xp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 18000 20000 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 20000 20000 ) N ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 22000 20270 ) FS ;
    - spare_g02_nand2_0 NAND2xp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 60000 25000 ) N ;
    - spare_g02_nor2_0 NOR2xp33_ASAP7_75t_L + SOURCE DIST + PLACED ( 62000 25000 ) N ;
    - spare_g02_flop_0 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 64000 25270 ) FS ;
    - spare_revision_hi3 TIEHIx1_ASAP7_75t_L + FIXED ( 50000 45000 ) N ;
    - u_block spare_case_block + FIXED ( 80000 40000 ) W ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 270 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 162 270 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 540 ) FS ;
END COMPONENTS
END DESIGN
