# Hand-written: the die and pin tracks of a small khaki_mma, for the abstract check's bad-input case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khaki_mma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
