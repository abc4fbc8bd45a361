VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( PIN eco_branch_0 ) ( u3 A ) + USE SIGNAL ;
    - b ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 2000 ) ( 3000 * ) ;
END NETS
END DESIGN
