VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 10000 * )
      NEW Metal2 ( 10000 0 ) Via2_YX ;
    - b ( u4 Y ) ( u5 A ) + USE SIGNAL ;
END NETS
END DESIGN
