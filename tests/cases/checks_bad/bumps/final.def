VERSION 5.8 ;
DESIGN bumps_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2100 1000 ) ( 2100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 7500 1000 ) ( 7500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 12900 1000 ) ( 12900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 18300 1000 ) ( 18300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 23700 1000 ) ( 23700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 29100 1000 ) ( 29100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 34500 1000 ) ( 34500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 39900 1000 ) ( 39900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 45300 1000 ) ( 45300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 50700 1000 ) ( 50700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 56100 1000 ) ( 56100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 61500 1000 ) ( 61500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 66900 1000 ) ( 66900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 72300 1000 ) ( 72300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 77700 1000 ) ( 77700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 83100 1000 ) ( 83100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 88500 1000 ) ( 88500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 93900 1000 ) ( 93900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 99300 1000 ) ( 99300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 104700 1000 ) ( 104700 59000 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 4700 1000 ) ( 4700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 10100 1000 ) ( 10100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 15500 1000 ) ( 15500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 20900 1000 ) ( 20900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 26300 1000 ) ( 26300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 31700 1000 ) ( 31700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 37100 1000 ) ( 37100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 42500 1000 ) ( 42500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 47900 1000 ) ( 47900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 53300 1000 ) ( 53300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 58700 1000 ) ( 58700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 64100 1000 ) ( 64100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 69500 1000 ) ( 69500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 74900 1000 ) ( 74900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 80300 1000 ) ( 80300 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 85700 1000 ) ( 85700 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 91100 1000 ) ( 91100 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 96500 1000 ) ( 96500 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 101900 1000 ) ( 101900 59000 )
      NEW M9 1600 + SHAPE STRIPE ( 107300 1000 ) ( 107300 59000 )
      ;
END SPECIALNETS
END DESIGN
