# written by tests/cases/abstract_bad/make_cases.py
level block
reserved_tracks M6 horizontal 16 of 64 pitch_um 0.064
reserved_track M6 0.208
reserved_track M6 0.464
reserved_track M6 0.720
reserved_track M6 0.976
reserved_track M6 1.232
reserved_track M6 1.488
reserved_track M6 1.744
reserved_track M6 2.000
reserved_track M6 2.256
reserved_track M6 2.512
reserved_track M6 2.768
reserved_track M6 3.024
reserved_track M6 3.280
reserved_track M6 3.536
reserved_track M6 3.792
reserved_track M6 4.048
