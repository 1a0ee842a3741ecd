# written by tests/cases/abstract_bad/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4096 ) ;
TRACKS Y 16 DO 64 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
