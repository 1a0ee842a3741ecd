Deck markers and the levels check at the top (top-drc-levels)
=============================================================

The top's first full sign-off (678f4ad) failed drc with 520 M4.W.3 markers and levels.

Deck markers. Every marker lay on a via of the engine's register-macro grid, where an M5
strap meets one of the macro's M4 supply pins. The generated via drew the pin's whole
height of M4, 96 nm, four times the minimum width, which the rule allows only where the
shape merges with wider metal. The engine's own deck reads the register macros as their
LEF pins and saw no marker. The top's deck reads the engine as its GDS, in which the
macros are empty cells, so each via's M4 stood alone. The engine now redraws each of
these 1,002 vias with 72 nm of M4 on the M4 grid (b90e40d), a shape that is legal alone.

Levels. The engine's GDS file had been written again, with the same layout, after its
PASS run. The merge now writes without time stamps and leaves an unchanged file alone
(5105687), and the views are replaced only when their content differs (d6b9ae2). The
engine's layout rebuilt from scratch twice gave the same file (sha256 a016b575...).

Lines from the runs::

    top-first-signoff (678f4ad)
      FAIL  drc          3 of 4 items passed, 3289 s
            fail rule/M4.W.3: 520 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' ... stock blocks have none
      FAIL  levels       0 of 1 items passed, 0 s
            fail vpu_engine: no run of its own has judged this GDS
    probe run on the two-cut top layout with the engine of 5105687
      PASS  drc          3 of 3 items passed
            note: the deck ran on 196 of the die's 980 windows; --seed draws others
            note: 84056 markers lie in 12 rules that stock blocks break too, and are not judged
      FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row vpu_cluster:levels: remove the row

============================== ==================== ====================
Check at the top               678f4ad              probe run
============================== ==================== ====================
drc, judged markers            520 (M4.W.3)         0
levels                         FAIL (engine GDS)    passes
============================== ==================== ====================

Both pending rows were removed, and so was the 'tool:' row that called the markers a
fault of the command. The probe run also failed ir only on its pending row (1.94% on
VSS, see top-ir-closure) and record on the power figure, which the engines' new power
moved (128.96 mW against 217.76 recorded). Not judged: the deck samples 196 of the 980
windows of the top, so a marker outside them is not seen by this run.
