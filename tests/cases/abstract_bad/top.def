# written by tests/cases/abstract_bad/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10368 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 162 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
    - u_block0 block + FIXED ( 1000 1000 ) N ;
    - u_block1 block + FIXED ( 5000 5248 ) FS ;
END COMPONENTS
END DESIGN
