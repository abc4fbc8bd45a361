VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
VIAS 4 ;
    - via1_2_2000_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2000_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2000_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 85 50  + ROWCOL 1 5  ;
    - via4_5_2000_4000_8_4_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 185 50 50 225  + ROWCOL 8 4  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -141160 -2000 ) ( 141160 2000 )
        + FIXED ( 148840 45060 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -141160 -2000 ) ( 141160 2000 )
        + FIXED ( 148840 20060 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 7680 41580 ) ( 290000 41580 )
      NEW Metal4 2000 + SHAPE STRIPE ( 245180 11120 ) ( 245180 90000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 7680 45060 ) ( 290000 45060 )
      NEW Metal1 0 + SHAPE STRIPE ( 245180 41580 ) via1_2_2000_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 245180 41580 ) via2_3_2000_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 245180 41580 ) via3_4_2000_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 245180 45060 ) via4_5_2000_4000_8_4_480_480 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 7680 37800 ) ( 290000 37800 )
      NEW Metal4 2000 + SHAPE STRIPE ( 215180 11120 ) ( 215180 90000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 7680 20060 ) ( 290000 20060 )
      NEW Metal1 0 + SHAPE STRIPE ( 215180 37800 ) via1_2_2000_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 215180 37800 ) via2_3_2000_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 215180 37800 ) via3_4_2000_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 215180 20060 ) via4_5_2000_4000_8_4_480_480 ;
END SPECIALNETS
END DESIGN
