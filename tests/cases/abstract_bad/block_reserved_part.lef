# written by tests/cases/abstract_bad/make_cases.py
# reserved tracks opened by flow/handoff/open_tracks.py from work.tracks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 4.000 BY 4.096 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.4 0 0.424 0.084 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 4.000 4.096 ;
    LAYER M5 ;
     RECT  0 0 4.000 4.096 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
     RECT  1.800 1.472 2.000 1.504 ;
     RECT  0.000 0.000 4.000 0.160 ;
     RECT  0.000 0.256 4.000 0.416 ;
     RECT  0.000 0.512 4.000 0.672 ;
     RECT  0.000 0.768 4.000 0.928 ;
     RECT  0.000 1.024 4.000 1.184 ;
     RECT  0.000 1.280 4.000 1.440 ;
     RECT  0.000 1.536 4.000 1.696 ;
     RECT  0.000 1.792 4.000 1.952 ;
     RECT  0.000 2.048 4.000 2.208 ;
     RECT  0.000 2.304 4.000 2.464 ;
     RECT  0.000 2.560 4.000 2.720 ;
     RECT  0.000 2.816 4.000 2.976 ;
     RECT  0.000 3.072 4.000 3.232 ;
     RECT  0.000 3.328 4.000 3.488 ;
     RECT  0.000 3.584 4.000 3.744 ;
     RECT  0.000 3.840 4.000 4.000 ;
  END
END block

END LIBRARY
