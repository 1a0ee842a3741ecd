Engine sign-off after the store fence
=====================================

The engine was rebuilt from synthesis to GDS on commit cadad08 (the store fence of commit
8a5968d, the strong ``test_mode`` port buffer) and signed off in full on commit 4ddcd34,
with the bench whose agents wait for the reset (a7ba236). ``signoff run
signoff/vpu_engine.toml -j 8 --record`` ended::

    PASS  gatesim      22 of 22 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1607 s
    SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it (same layout) failed only on the open list's stale mutant row, since
the engine's own draw now passes (90% of all, 80% of control mutants); the row was
removed. The rebuild before the port buffer change failed the electrical check on the
``test_mode`` net: a BUFx2 drove the five clock gates' SE pins at 0.36 ns against the
0.32 ns limit, and the repairs never size a net held by case analysis. A BUFx6f passes.

============================== ====================== ======================
Figure                         Before (69e425a)       After (4ddcd34)
============================== ====================== ======================
setup slack, func SS (ps)      +27.4                  +30.6
hold slack, worst (ps)         +5.3 (shift FF)        +2.1 (shift FF)
hold slack, func FF (ps)       not recorded           +8.8
clock skew (ps)                22                     17.8
IR drop                        0.66%                  0.66%
synthesized cells              28,804                 29,031
die, utilization               89.5 x 125.6 um, 55.1% 89.7 x 125.6 um, 55.0%
router violations, DRC         0, 0                   0, 0 (15,375 stock markers)
coverage (lines, branches)     100%, 100%             100%, 100%
gate simulation                fail from random start 22 of 22
============================== ====================== ======================

The worst hold end is a scan path at FF in the shift mode, 2.1 ps; the flow's own report
of the same database read +0.9 ps there. The figures are in ``runs/signoff.csv``.

The GDS merge change of d35dc24 wrote the engine's GDS file again with the same layout, so
the engine was signed off once more on that file (commit a4414dd): ``SIGNOFF PASS
vpu_engine: 28 passed``, with the same figures, which ``runs/signoff.csv`` already held.
