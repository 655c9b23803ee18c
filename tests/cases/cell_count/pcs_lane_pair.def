# A lane-pair partition with SLVT in 4 of its 10 cells, above the specification's 32%. Its fill
# and decap cells are RVT, so that the partition would pass if they were counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20736 10800 ) ;
COMPONENTS 16 ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - u_icg0 ICGx1_ASAP7_75t_L + PLACED ( 5400 270 ) FS ;
    - u_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 7614 0 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 7668 0 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 7776 0 ) N ;
    - u_ram0 fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - u_ram1 fakeregfile_128x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
