Release 1.2: first run from a clean checkout (release-1.2-first)
================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit 2ca3f48 with an empty ``build/`` from 02:39 UTC, the first layout of release 1.2's
sources: release 1.1's function in the RTL, the head's scale fetch by the plan's rule, spare
cells at both levels and the engine's pins placed from release 1.1's list. It was stopped at
04:23, after the top's sign-off and the top's yield-rule check had failed, so that the fix of
the first could start in a new run (release-1.2). Its records in ``runs/signoff.csv`` were not
kept.

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    vpu_cluster  SIGNOFF FAIL vpu_cluster (not signed off): 28 passed; failed: electrical
                 fail slew/func/SS: 32 pins over; worst spare_g38_flop_0/SE 0.334 ns (at most 0.32),
                 u_crossbar.rsp_data[128]$_DFF_P_/SE 0.332 ns (at most 0.32)

    check-scan-engine, check-rules-engine, check-floorplan-engine, check-spares-engine,
    check-scan-cluster: PASS
    check-rules-cluster: FAIL clock_layers: ... 1 faults {clknet_3_0__f__06267_ stub of 0.547 um}

The engine's abstract equals release 1.1's byte for byte, so the top's floorplan held; a first
cluster floorplan, before the engine's pins were placed from a list, stopped because the
placer had moved the engine's issue pins by a slot.

Slew at the top
---------------

The 32 pins over the limit are scan enable inputs at the ends of the scan enable trees, a
spare flop's among them. The trees are built at placement and repaired again on the global
routes, where the estimated slew stayed under 0.32 ns, and the detailed routes added the
rest. The route stage now repairs slew with a margin of 10% (``flow/cluster/route.tcl``),
which a rebuild of the top checked before the next run.

Clock stub at the top
---------------------

One trunk net, ``clknet_3_0__f__06267_``, joins its driver (``clkbuf_3_0__f__06267_``, a
BUFx12f) and the leaf buffer that the tree placed in the row below it through 0.547 um of
M2 to M4, against the rules' 0.5 um for wire below the clock layers at a pin. The router
takes the joint as pin access of the two pins, which the trunk layers allow. Rerouting the
net alone, and moving the driver by four sites, gave the same wiring. The item stands in
``signoff/pending``.

Worst slack
-----------

Setup / hold in ps:

======= ====== =============== =============== ===============
Level   Mode   SS              TT              FF
======= ====== =============== =============== ===============
engine  func   +18.1 / +34.8   +145.1 / +23.1  +211.1 / +13.0
engine  shift  +3307.1 / +34.8 +3434.1 / +23.1 +3500.1 / +13.0
top     func   +38.1 / +28.6   +175.2 / +18.6  +247.0 / +9.2
top     shift  +729.1 / +28.6  +849.8 / +18.6  +914.8 / +9.2
======= ====== =============== =============== ===============
