VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
NETS 5 ;
    - continued ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M3 ( 40572 40000 ) ( * 39303 ) VIA23 ( 39900 * ) ( 39897 * 0 ) ;
    - reversed ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 200313 116181 ) ( 200640 * ) ( 200637 * 0 ) VIA23 ( * 117500 ) ;
    - begins ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 10000 20000 0 ) ( 10003 * ) ( 12000 * ) VIA23 ;
    - patched ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 50000 60000 ) ( 51000 * ) RECT ( -9 -9 9 9 ) 
      NEW M3 ( 51000 60000 ) ( * 62000 ) ;
    - plain ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 70000 80000 ) ( 71000 * ) VIA23 ( * 81000 ) ;
END NETS
END DESIGN
