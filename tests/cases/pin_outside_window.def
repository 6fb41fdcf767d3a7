VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cirque_cep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3603360 1814400 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 7459 BY 1 STEP 480 0 ;
ROW ROW_472 CoreSite 11520 1795500 FS DO 7459 BY 1 STEP 480 0 ;
PINS 2 ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -300 ) ( 150 300 )
  + PLACED ( 1000320 1814100 ) S ;
- fill_level[79] + NET fill_level[79] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -300 ) ( 150 300 )
  + PLACED ( 2700000 1814100 ) S ;
END PINS
NETS 2 ;
- apb_psel ( PIN apb_psel ) ;
- fill_level[79] ( PIN fill_level[79] ) ;
END NETS
END DESIGN
