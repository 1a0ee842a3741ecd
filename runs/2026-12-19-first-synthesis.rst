First synthesis of the engine and the lane count
================================================

The engine was synthesized at the slow corner (SS, RVT and LVT cells, 1.111 ns clock, the
functional SDC), with registers kept, from commit 279849f. The cell count sets ``LANES``,
which is to be the value nearest 24,000 cells per engine.

======= ========= ========= ============================================================
LANES   Cells     Registers Source
======= ========= ========= ============================================================
4       37,432    not kept  synthesis of commit 279849f, hierarchy kept (lanes 5,595 each)
2       28,591    4,794     synthesis of commit 279849f with ``LANES`` = 2
======= ========= ========= ============================================================

A lane takes about 5,600 cells against a plan of 3,000 to 4,000, because the exact E5M2 dot
sum needs a 66-bit adder tree and a 93-bit accumulate window. The rest of the engine is
about 16,600 cells. Three lanes would give about 33,000 cells, so ``LANES`` = 2 is the
value nearest 24,000 and is set as the default. No function was cut or padded. The
sustained figure is counted against 4 x ``LANES`` words per cycle, so it stays comparable.

The synthesis report of the ``LANES`` = 2 run shows a worst ideal-clock slack of -633 ps
before repair, on the register-file write mask: a path of twelve logic levels from the
load-store write queue through the write arbitration to the 24 macro mask pins of one bit.
It is judged at placement.
