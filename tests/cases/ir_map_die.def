VERSION 5.8 ;
DESIGN ir_map_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 137536 55014 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
