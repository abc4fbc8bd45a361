VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( PIN eco_branch_0 ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 10000 0 ) ( * 5000 )
      NEW Metal2 ( 10000 5000 ) Via2_YX ;
    - b ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 2000 ) ( 3000 * ) ;
END NETS
END DESIGN
