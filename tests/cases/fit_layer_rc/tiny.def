VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - drive BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - sink INVx1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - u_bank0 cre_bank + FIXED ( 20000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - near ( drive Y ) ( sink A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 11000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 11000 1000 ) VIA12 ;
    - far ( sink Y ) ( u_bank0 wr_en[0] ) + USE SIGNAL
      + ROUTED M2 ( 11000 1000 ) ( 16000 * )
      NEW M3 ( 16000 1000 ) ( * 11000 )
      NEW M2 ( 16000 1000 ) VIA23
      NEW M1 ( 11000 1000 ) VIA12 ;
END NETS
END DESIGN
