Static drop at the top (top-ir-closure)
=======================================

The top's first full sign-off (678f4ad) read 4.43% on VDD and 4.80% on VSS against the
top's 2% share, with each engine drawing the 40.1 mW of its own sign-off run. Three causes
were found and each was fixed where it lay.

Engine power. The specification takes 1.5 mW for each 64x64 register macro, but the
engine's own run adds that figure to the macro's Liberty internal power (22.2 mW for the
six macros, 3.7 mW each). The top now counts each engine at the standard-cell power of the
engine's sign-off run plus 6 x 1.5 mW, derived beside ``macro_mw.vpu_engine`` in
``signoff/vpu_cluster.toml``::

    engine sign-off (5105687), power/instances.tsv at TT, sustained workload:
      all instances 31.099 mW, register macros 22.211 mW, standard cells 8.888 mW
    8.888 + 6 x 1.5 = 17.9 mW per engine

Cuts into the mesh. The router's report of the routed top listed 17,688 "Minimum Cut"
markers on V7: the kit asks for two cuts into M8 wider than 1.805 um, and each wire of the
M7 supply groups met the 2 um mesh straps with one. Each wire now takes two cuts into each
strap, kept inside the wire's ends (7d8b06f, 75dfca1), and the router reports
none.

Where the engines' current enters. The voltage file put the worst node at each engine,
12.4 mV on VDD against 6.2 mV at the worst cell of the top. The drop analysis draws a
block's current from the middle of each of its supply pin shapes, that is from the
engine's centre line on each of its minimum-width M6 pin wires, and the nearest cut of the
top's M7 groups lay 1.7 um away from that line. The largest M6 current in the file, 0.42 mA,
ran along that stretch (about 20 ohm). A pair of M7 groups now stands over each engine
column's centre line (7792d4e), and the engines' drop fell by half.

====================================== =========== ========= ========= ==================
Grid                                   Engine      VDD drop  VSS drop  Run folder
====================================== =========== ========= ========= ==================
2 um mesh at 6 um, one cut a crossing  40.1 mW     4.43%     4.80%     top-first-signoff
two cuts into M8                       40.1 mW     3.96%     4.33%     ir-twocut-at40
two cuts into M8                       17.9 mW     1.77%     1.94%     ir-twocut
two cuts, groups on the centre lines   17.9 mW     0.91%     1.10%     ir-centre
two cuts, groups on the centre lines   40.1 mW     see below           ir-centre-at40
====================================== =========== ========= ========= ==================

Each row is ``signoff run signoff/vpu_cluster.toml --only ir`` on a layout rebuilt from
the floorplan in a scratch build folder, with the feed points unchanged (each rail every
48 um on its M9 straps, three points along the strap under a pad). Worst node of each
kind, in mV of drop, from ``ir/NET.voltage.csv``:

=================== ============= ============= ============= =============
Node                VDD before    VDD after     VSS before    VSS after
=================== ============= ============= ============= =============
worst engine pin    12.40         6.24          13.57         7.73
worst L1 bank pin   5.47          5.47          4.23          4.24
worst cell          6.24          6.35          5.20          5.18
=================== ============= ============= ============= =============

(before: ir-twocut; after: ir-centre; both at 17.9 mW per engine.) The worst node on VDD
is now a cell of the port strip (x = 13.2 um), and on VSS the engine ``u_engine3``.
Together with the engine's own 0.67% (its sign-off run), the two levels read 1.77% on
the worse rail, within the cluster's 3%.

Not done: the drop was not split by layer and via level along the path from the feed
point. The current file lists each resistor's current, but neither node voltages nor the
widths the analysis gave each strap, so a sum of I x R along a path did not reproduce
the total and is not reported. The split above is by experiment: the cuts into M8 took
0.47 points off VDD at 40.1 mW, and the groups on the centre lines took 6.2 mV off the
engines' 12.4 mV.
