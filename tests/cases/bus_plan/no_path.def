VERSION 5.8 ;
DESIGN no_path ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 80000 ) ;
NETS 0 ;
END NETS
END DESIGN
