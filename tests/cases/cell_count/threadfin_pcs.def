# The top of the partition case: four copies of it and ten cells of its own, one of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN threadfin_pcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
COMPONENTS 14 ;
    - u_pair0 pcs_lane_pair + FIXED ( 0 0 ) FN ;
    - u_pair1 pcs_lane_pair + FIXED ( 22000 0 ) FN ;
    - u_pair2 pcs_lane_pair + FIXED ( 56000 0 ) N ;
    - u_pair3 pcs_lane_pair + FIXED ( 78000 0 ) N ;
    - u_buf0 BUFx4_ASAP7_75t_L + PLACED ( 44064 21600 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 45144 21600 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 46224 21600 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 44064 21870 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 46224 21870 ) FS ;
    - u_or0 OR2x2_ASAP7_75t_R + PLACED ( 47304 21600 ) N ;
    - u_xor0 XOR2x2_ASAP7_75t_R + PLACED ( 48384 21600 ) N ;
    - u_tie0 TIEHIx1_ASAP7_75t_R + PLACED ( 49464 21600 ) N ;
    - u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 50544 21600 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 43200 21600 ) N ;
END COMPONENTS
END DESIGN
