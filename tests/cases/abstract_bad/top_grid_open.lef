# written by tests/cases/abstract_bad/make_cases.py
# reserved tracks opened by flow/handoff/open_tracks.py from work.tracks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO top
  FOREIGN top 0 0 ;
  CLASS BLOCK ;
  SIZE 10.000 BY 10.368 ;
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
     RECT  0 0 10.000 10.368 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
     RECT  0.200 0.000 10.000 1.160 ;
     RECT  0.000 1.160 1.000 1.256 ;
     RECT  5.000 1.160 10.000 1.256 ;
     RECT  0.000 1.256 10.000 1.416 ;
     RECT  0.000 1.416 1.000 1.512 ;
     RECT  5.000 1.416 10.000 1.512 ;
     RECT  0.000 1.512 10.000 1.672 ;
     RECT  0.000 1.672 1.000 1.768 ;
     RECT  5.000 1.672 10.000 1.768 ;
     RECT  0.000 1.768 10.000 1.928 ;
     RECT  0.000 1.928 1.000 2.024 ;
     RECT  5.000 1.928 10.000 2.024 ;
     RECT  0.000 2.024 10.000 2.184 ;
     RECT  0.000 2.184 1.000 2.280 ;
     RECT  5.000 2.184 10.000 2.280 ;
     RECT  0.000 2.280 10.000 2.440 ;
     RECT  0.000 2.440 1.000 2.536 ;
     RECT  5.000 2.440 10.000 2.536 ;
     RECT  0.000 2.536 10.000 2.696 ;
     RECT  0.000 2.696 1.000 2.792 ;
     RECT  5.000 2.696 10.000 2.792 ;
     RECT  0.000 2.792 10.000 2.952 ;
     RECT  0.000 2.952 1.000 3.048 ;
     RECT  5.000 2.952 10.000 3.048 ;
     RECT  0.000 3.048 10.000 3.208 ;
     RECT  0.000 3.208 1.000 3.304 ;
     RECT  5.000 3.208 10.000 3.304 ;
     RECT  0.000 3.304 10.000 3.464 ;
     RECT  0.000 3.464 1.000 3.560 ;
     RECT  5.000 3.464 10.000 3.560 ;
     RECT  0.000 3.560 10.000 3.720 ;
     RECT  0.000 3.720 1.000 3.816 ;
     RECT  5.000 3.720 10.000 3.816 ;
     RECT  0.000 3.816 10.000 3.976 ;
     RECT  0.000 3.976 1.000 4.072 ;
     RECT  5.000 3.976 10.000 4.072 ;
     RECT  0.000 4.072 10.000 4.232 ;
     RECT  0.000 4.232 1.000 4.328 ;
     RECT  5.000 4.232 10.000 4.328 ;
     RECT  0.000 4.328 10.000 4.488 ;
     RECT  0.000 4.488 1.000 4.584 ;
     RECT  5.000 4.488 10.000 4.584 ;
     RECT  0.000 4.584 10.000 4.744 ;
     RECT  0.000 4.744 1.000 4.840 ;
     RECT  5.000 4.744 10.000 4.840 ;
     RECT  0.000 4.840 10.000 5.000 ;
     RECT  0.000 5.000 1.000 5.096 ;
     RECT  5.000 5.000 10.000 5.096 ;
     RECT  0.000 5.096 10.000 5.248 ;
     RECT  0.000 5.248 5.000 5.344 ;
     RECT  9.000 5.248 10.000 5.344 ;
     RECT  0.000 5.344 10.000 5.504 ;
     RECT  0.000 5.504 5.000 5.600 ;
     RECT  9.000 5.504 10.000 5.600 ;
     RECT  0.000 5.600 10.000 5.760 ;
     RECT  0.000 5.760 5.000 5.856 ;
     RECT  9.000 5.760 10.000 5.856 ;
     RECT  0.000 5.856 10.000 6.016 ;
     RECT  0.000 6.016 5.000 6.112 ;
     RECT  9.000 6.016 10.000 6.112 ;
     RECT  0.000 6.112 10.000 6.272 ;
     RECT  0.000 6.272 5.000 6.368 ;
     RECT  9.000 6.272 10.000 6.368 ;
     RECT  0.000 6.368 10.000 6.528 ;
     RECT  0.000 6.528 5.000 6.624 ;
     RECT  9.000 6.528 10.000 6.624 ;
     RECT  0.000 6.624 10.000 6.784 ;
     RECT  0.000 6.784 5.000 6.880 ;
     RECT  9.000 6.784 10.000 6.880 ;
     RECT  0.000 6.880 10.000 7.040 ;
     RECT  0.000 7.040 5.000 7.136 ;
     RECT  9.000 7.040 10.000 7.136 ;
     RECT  0.000 7.136 10.000 7.296 ;
     RECT  0.000 7.296 5.000 7.392 ;
     RECT  9.000 7.296 10.000 7.392 ;
     RECT  0.000 7.392 10.000 7.552 ;
     RECT  0.000 7.552 5.000 7.648 ;
     RECT  9.000 7.552 10.000 7.648 ;
     RECT  0.000 7.648 10.000 7.808 ;
     RECT  0.000 7.808 5.000 7.904 ;
     RECT  9.000 7.808 10.000 7.904 ;
     RECT  0.000 7.904 10.000 8.320 ;
     RECT  0.000 8.320 5.000 8.416 ;
     RECT  9.000 8.320 10.000 8.416 ;
     RECT  0.000 8.416 10.000 8.576 ;
     RECT  0.000 8.576 5.000 8.672 ;
     RECT  9.000 8.576 10.000 8.672 ;
     RECT  0.000 8.672 10.000 8.832 ;
     RECT  0.000 8.832 5.000 8.928 ;
     RECT  9.000 8.832 10.000 8.928 ;
     RECT  0.000 8.928 10.000 9.088 ;
     RECT  0.000 9.088 5.000 9.184 ;
     RECT  9.000 9.088 10.000 9.184 ;
     RECT  0.000 9.184 10.000 10.368 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.000 0.000 0.160 10.368 ;
     RECT  0.256 0.000 0.416 10.368 ;
     RECT  0.512 0.000 0.672 10.368 ;
     RECT  0.768 0.000 0.928 10.368 ;
     RECT  1.024 0.000 1.184 10.368 ;
     RECT  1.280 0.000 1.440 10.368 ;
     RECT  1.536 0.000 1.696 10.368 ;
     RECT  1.792 0.000 1.952 10.368 ;
     RECT  2.048 0.000 2.208 10.368 ;
     RECT  2.304 0.000 2.464 10.368 ;
     RECT  2.560 0.000 2.720 10.368 ;
     RECT  2.816 0.000 2.976 10.368 ;
     RECT  3.072 0.000 3.232 10.368 ;
     RECT  3.328 0.000 3.488 10.368 ;
     RECT  3.584 0.000 3.744 10.368 ;
     RECT  3.840 0.000 4.000 10.368 ;
     RECT  4.096 0.000 4.256 10.368 ;
     RECT  4.352 0.000 4.512 10.368 ;
     RECT  4.608 0.000 4.768 10.368 ;
     RECT  4.864 0.000 5.024 10.368 ;
     RECT  5.120 0.000 5.280 10.368 ;
     RECT  5.376 0.000 5.536 10.368 ;
     RECT  5.632 0.000 5.792 10.368 ;
     RECT  5.888 0.000 6.048 10.368 ;
     RECT  6.144 0.000 6.304 10.368 ;
     RECT  6.400 0.000 6.560 10.368 ;
     RECT  6.656 0.000 6.816 10.368 ;
     RECT  6.912 0.000 7.072 10.368 ;
     RECT  7.168 0.000 7.328 10.368 ;
     RECT  7.424 0.000 7.584 10.368 ;
     RECT  7.680 0.000 7.840 10.368 ;
     RECT  7.936 0.000 8.096 10.368 ;
     RECT  8.192 0.000 8.352 10.368 ;
     RECT  8.448 0.000 8.608 10.368 ;
     RECT  8.704 0.000 8.864 10.368 ;
     RECT  8.960 0.000 9.120 10.368 ;
     RECT  9.216 0.000 9.376 10.368 ;
     RECT  9.472 0.000 9.632 10.368 ;
     RECT  9.728 0.000 9.888 10.368 ;
     RECT  9.984 0.000 10.000 10.368 ;
  END
END top

END LIBRARY
