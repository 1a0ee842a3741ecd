Top's first full sign-off (top-first-signoff)
=============================================

``signoff run signoff/vpu_cluster.toml -j 8 --record`` ran on commit 678f4ad, with the
top's layout of 0f30e64 (GDS merged again by d35dc24) and the engine's views of cadad08.
It took 55 minutes::

    PASS  slack        36 of 36 items passed, 1334 s
    OPEN  ir           0 of 2 items passed, 1901 s
            fail drop/VDD: 4.4314 % (at most 2), 31 mV at u_engine3 (162.639, 68.824)
    PASS  routing      6 of 6 items passed, 2247 s
    FAIL  drc          3 of 4 items passed, 3289 s
            fail rule/M4.W.3: 520 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' ... stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail vpu_engine: no run of its own has judged this GDS
    SIGNOFF FAIL vpu_cluster (not signed off): 26 passed; failed: drc, levels; open: ir

Two runs before it were stopped. The first stopped LVS at the engine cell: both levels'
databases define a via named VIA_VIA45_1_2_58_58 with different M4 enclosures, and the
merge had given the engine the top's. The merge now renames such a block cell. The
second showed a passing drop because the full run counted the engines at no power (57.4 mW
in all), while a run of the drop alone counted their own run's 40.1 mW each; the
configuration now states that figure.

The 520 M4.W.3 markers all lie on the 0.12 x 0.096 um M4 enclosures of the engine's vias
onto its register macros' supply pins, which are 0.096 um wide. The engine's own run takes
those macros as their LEF pins, so the enclosure merges with the pin there; the top's deck
takes only the top's own black boxes so, and sees the enclosure alone. Before the merge
change the engine carried the top's via, whose M4 is 0.024 um wide, and the markers did
not show. ``make check-nested-pins`` places every register macro's M4 supply pin into the
top's coordinates and finds all 520 markers on them; with one marker moved 1 um it fails.

The levels check fails because the GDS merge change wrote the engine's GDS file again
(the same layout, a new file) after the engine's PASS run.

============================== ================= ============= ===============
Figure                         Sign-off          Flat timing   Flow (7_final)
============================== ================= ============= ===============
setup, func SS (ps)            +27.8             +18           +17.8
setup, func FF (ps)            +238.1            +248          +247.1
hold, func SS / FF (ps)        +25.3 / +9.5      +24 / +9      +25.2 / +10.5
setup, shift SS / FF (ps)      +739.8 / +921.6   +739 / +921   not reported
hold, shift SS / FF (ps)       +25.3 / +9.5      +34 / +11     not reported
clock skew, port skew (ps)     29.8, 20.3        n/a           n/a
static drop VDD / VSS          4.43% / 4.80%     n/a           n/a
power (TT, workload, mW)       217.8             n/a           n/a
============================== ================= ============= ===============

Of the 217.8 mW, 212.3 mW is in the L1 banks and the engines.

Flat timing is ``make check-flat-timing`` on the same layouts, both netlists and SPEFs in
one session for each mode and corner. The own checks on the routed top: scan shift through
chains 80 to 93 passes, floorplan and scan targets pass (11 of 11), the rule check passes
padding and reserved tracks and fails on one clock stub of 0.681 um, and check-targets
fails the top's idle standard-cell power (39.2%) and the drop rows.
