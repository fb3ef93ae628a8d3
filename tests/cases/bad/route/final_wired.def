VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_block ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 3 ;
    - _00001_ ( _41398_ A ) ( u_egress.beat\[1\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 8000 3600 ) ( 8800 * )
      NEW M1 ( 8000 3600 ) VIA12 ;
    - _00002_ ( _41399_ A ) ( u_egress.beat\[2\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 8000 4000 ) ( 8800 * )
      NEW M1 ( 8000 4000 ) VIA12 ;
    - _00003_ ( _41400_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
