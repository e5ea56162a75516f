# Core sized for far more cells than it holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 57800 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 208 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - flop_0 sg13g2_sdfrbpq_1 ;
    - flop_1 sg13g2_sdfrbpq_1 ;
    - flop_2 sg13g2_sdfrbpq_1 ;
    - flop_3 sg13g2_sdfrbpq_1 ;
    - flop_4 sg13g2_sdfrbpq_1 ;
    - flop_5 sg13g2_sdfrbpq_1 ;
    - flop_6 sg13g2_sdfrbpq_1 ;
    - flop_7 sg13g2_sdfrbpq_1 ;
    - flop_8 sg13g2_sdfrbpq_1 ;
    - flop_9 sg13g2_sdfrbpq_1 ;
    - flop_10 sg13g2_sdfrbpq_1 ;
    - flop_11 sg13g2_sdfrbpq_1 ;
    - flop_12 sg13g2_sdfrbpq_1 ;
    - flop_13 sg13g2_sdfrbpq_1 ;
    - flop_14 sg13g2_sdfrbpq_1 ;
    - flop_15 sg13g2_sdfrbpq_1 ;
    - flop_16 sg13g2_sdfrbpq_1 ;
    - flop_17 sg13g2_sdfrbpq_1 ;
    - flop_18 sg13g2_sdfrbpq_1 ;
    - flop_19 sg13g2_sdfrbpq_1 ;
END COMPONENTS
END DESIGN
