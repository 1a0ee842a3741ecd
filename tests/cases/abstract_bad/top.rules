# written by tests/cases/abstract_bad/make_cases.py
level top
reserved_tracks M7 vertical 39 of 156 pitch_um 0.064
reserved_track M7 0.208
reserved_track M7 0.464
reserved_track M7 0.720
reserved_track M7 0.976
reserved_track M7 1.232
reserved_track M7 1.488
reserved_track M7 1.744
reserved_track M7 2.000
reserved_track M7 2.256
reserved_track M7 2.512
reserved_track M7 2.768
reserved_track M7 3.024
reserved_track M7 3.280
reserved_track M7 3.536
reserved_track M7 3.792
reserved_track M7 4.048
reserved_track M7 4.304
reserved_track M7 4.560
reserved_track M7 4.816
reserved_track M7 5.072
reserved_track M7 5.328
reserved_track M7 5.584
reserved_track M7 5.840
reserved_track M7 6.096
reserved_track M7 6.352
reserved_track M7 6.608
reserved_track M7 6.864
reserved_track M7 7.120
reserved_track M7 7.376
reserved_track M7 7.632
reserved_track M7 7.888
reserved_track M7 8.144
reserved_track M7 8.400
reserved_track M7 8.656
reserved_track M7 8.912
reserved_track M7 9.168
reserved_track M7 9.424
reserved_track M7 9.680
reserved_track M7 9.936
