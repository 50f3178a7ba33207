# The netlist has lost spare_00_NAND2x1_0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 8 ;
    - spare_00_TIELOx1 TIELOx1_ASAP7_75t_L + PLACED ( 5000 5130 ) FS ;
    - spare_00_TIEHIx1 TIEHIx1_ASAP7_75t_L + PLACED ( 5400 5130 ) FS ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - spare_00_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 5500 5400 ) N ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 5670 ) FS ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 12000 5400 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 13000 5400 ) N ;
    - TAPCELL_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 5400 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -16 -16 ) ( 16 16 )
        + PLACED ( 60000 5400 ) N ;
END PINS
NETS 5 ;
    - spare_00_low ( spare_00_TIELOx1 L ) ( spare_00_INVx1_0 A ) ( spare_00_SDFHx1_0 CLK ) ( spare_00_SDFHx1_0 D ) ( spare_00_SDFHx1_0 SE ) ( spare_00_SDFHx1_0 SI ) + USE SIGNAL ;
    - spare_00_high ( spare_00_TIEHIx1 H ) ( spare_00_NAND2x1_0 A ) ( spare_00_NAND2x1_0 B ) + USE SIGNAL ;
    - in ( PIN in ) ( u_logic A ) + USE SIGNAL ;
    - mid ( u_logic Y ) ( u_load A ) + USE SIGNAL ;
    - out ( u_load Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
