# The top of the partition case. u_pair1 lacks the 0.024 um offset of the mirrored copies, so
# every south pin of it is off the M5 tracks.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN threadfin_pcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11808 4320 ) ;
TRACKS X 12 DO 246 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
    - u_pair0 pcs_lane_pair + FIXED ( 24 0 ) FN ;
    - u_pair1 pcs_lane_pair + FIXED ( 3072 0 ) FN ;
    - u_pair2 pcs_lane_pair + FIXED ( 6144 0 ) N ;
    - u_pair3 pcs_lane_pair + FIXED ( 9216 0 ) N ;
END COMPONENTS
END DESIGN
