VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcw_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2106240 1409940 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4356 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1398600 FS DO 4356 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sram0.u_bank RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 258240 1065920 ) N ;
    - u_sram1.u_bank RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 1062720 1065920 ) N ;
    - u_sram2.u_bank RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 258240 579460 ) N ;
    - u_sram3.u_bank RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 1062720 579460 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 200 )
        + FIXED ( 1020000 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -200 ) ( 100 0 )
        + FIXED ( 300000 1409940 ) N ;
END PINS
END DESIGN
