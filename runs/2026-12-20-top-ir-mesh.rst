Top supply mesh against the static drop (cluster-ir-mesh)
=========================================================

The top's first measurement of static drop with the engines drawing their own run's power
(40.1 mW each, from the engine's PASS run) read far above the top's 2% share, with the
worst node at each engine. The engines' current enters the top grid through 1,632 M6 to
M7 cuts per engine, spread over the engine, so the drop lies in the top's M7 groups, the
M8/M9 mesh and the spreading from the feed points (the chip's bumps, every 48 um per rail).
M8 carried most of the lateral current (the sum of segment currents over one engine was
0.41 A on M8 and 0.21 A on M9, against 0.07 A on M7).

M8 and M9 carry no signal, so the mesh was made denser with no effect on routing or
timing. Each variant was rebuilt from the floorplan in a scratch build folder and measured
with ``signoff run --only ir``; VSS feed points moved with the VSS straps.

============================== ============ ============ ======================
Mesh (M8 and M9)               VDD drop     VSS drop     Run folder
============================== ============ ============ ======================
1.6 um straps, 24 um pitch     8.76%        11.95%       cluster-ir-base
1.6 um straps, 12 um pitch     6.24%        6.42%        cluster-ir-exp
2.0 um straps, 6 um pitch      4.43%        4.80%        cluster-ir-exp2
============================== ============ ============ ======================

2 um is the widest strap the layers allow, and a second strap beside each one
in the same grid is not drawn by the grid generator. The last variant is committed
(0f30e64), and the drop stays open. Two causes remain:

- Each engine's power includes 22.2 mW of its six register macros' Liberty internal power
  (3.56 mW each), to which the sign-off adds the stated 1.5 mW per macro. With the macros
  at the stated 1.5 mW alone an engine would draw about 18 mW, and its share of the drop
  would fall by more than half.
- The drop from the M9 feed points down to the engines' M6 pins passes the M7 groups
  (5.12 um pitch) and their cuts, which the mesh change does not touch.

Before the engines' run existed, the top's drop read 3.68% (VDD) with the engines at no
power, the worst at the east L1 banks.
