VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 1000000 ) ;

ROW row_0 CoreSite 10080 11340 N DO 1625 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 10080 982800 FS DO 1625 BY 1 STEP 480 0 ;

COMPONENTS 7 ;
- way_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10500 700000 ) N ;
- way_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10500 560000 ) N ;
- way_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 200000 380000 ) FS ;
- way_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10500 200000 ) FS ;
- plain_flop sg13g2_dfrbpq_1 + PLACED ( 600000 500000 ) N ;
- lone_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 620000 500000 ) N ;
- chain_flop sg13g2_sdfrbpq_1 + PLACED ( 640000 500000 ) N ;
END COMPONENTS

PINS 6 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 900000 ) N ;
- l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 799600 800000 ) N ;
- csr_valid + NET csr_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 799600 100000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 799600 500000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 799600 510000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -800 -800 ) ( 800 800 ) + PLACED ( 799200 520000 ) N ;
END PINS

NETS 6 ;
- req_valid ( PIN req_valid ) ( plain_flop D ) ;
- l2_req_valid ( PIN l2_req_valid ) + ROUTED TopMetal1 ( 700000 800000 ) ( 790000 * ) ;
- csr_valid ( PIN csr_valid ) ;
- scan_en ( PIN scan_en ) ( chain_flop SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_flop Q ) ;
END NETS

END DESIGN
