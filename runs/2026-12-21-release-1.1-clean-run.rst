Release 1.1: one clean run on the corrected top configuration (release-1.1-clean)
=================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit 62023a4 with an empty ``build/``, from 01:28 to 04:01 UTC. That commit takes the frozen
table and the four goals on cells and nets out of ``signoff/vpu_cluster_eco.toml``, because
the ECO does not touch the top, whose database is reused as it is, and empties
``signoff/pending``. The release runs (``signoff run --release``) ran on the same build, each
with an ``--out`` folder of its own.

Verdicts
--------

::

    vpu_engine_eco   SIGNOFF PASS vpu_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    vpu_cluster_eco  SIGNOFF PASS vpu_cluster_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release runs     SIGNOFF PASS vpu_engine_eco: 30 passed; record 47 of 47
                     SIGNOFF PASS vpu_cluster_eco: 30 passed; levels PASS, record 48 of 48

    make signoff: PASS

Against run release-1.1 on 4d68a8b, the top's frozen check and goals are now not applicable
instead of failed, and the lock check passed at both levels, because the shared limits stood
beside the clone (it read N/A in release-1.1). Every other check and figure is unchanged, and
``runs/signoff.csv`` was written again with the same figures.
``eco-equiv`` proved both row-crossing proofs, and check-targets measured every row through
the build view, so the two steps that failed in release-1.1 and were mended afterwards passed
here in the same run.

Release 1.1 rebuilt
-------------------

::

    PASS 1.0 rebuilt: build/engine/final.gds 375147eebddf7ec0507202bb3b3b7825b2a7f329bb405ce8f6f0cc23d9d872eb
    PASS 1.0 rebuilt: build/cluster/final.gds 9abdb571242d97ad94c03a5d80958397ff6f1947614f37757219a65cf53bc78e
    12079686b55ab9b688bbb2cd5d6aa0bc0de644ab00b61f81b8f2f2390f07a623  build/eco/engine/final.gds
    093b32c91ca6833f333b9c036a430399b366184d1e937df2bb3fee640913f80f  build/eco/cluster/final.gds

Both ECO'd GDS files equal release 1.1's hand-off checksums (``runs/release-1.1.sha256``),
and both 1.0 files equal release 1.0's.

Worst slack
-----------

Setup / hold in ps, from the two ECO sign-offs of this run, equal to release-1.1's:

======= ====== =============== =============== ===============
Level   Mode   SS              TT              FF
======= ====== =============== =============== ===============
engine  func   +11.6 / +35.5   +137.0 / +22.8  +205.4 / +13.5
engine  shift  +3300.6 / +35.5 +3426.0 / +22.8 +3494.4 / +13.5
top     func   +29.0 / +26.7   +171.3 / +17.5  +239.0 / +7.5
top     shift  +740.1 / +26.7  +858.4 / +17.5  +921.6 / +7.5
======= ====== =============== =============== ===============

Flat timing (check-flat-timing-eco): func SS +11 / +26, func FF +249 / +9, shift SS +739 /
+40, shift FF +920 / +12. Drop: engine 0.67%, top 1.10% (VSS).
