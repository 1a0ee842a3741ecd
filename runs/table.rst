Runs
====

One row for each run that decided something. Stage figures are the flow's own at the slow
corner (ideal clocks up to placement, estimated wires to global routing, extracted wires
from 7_final), and the sign-off rows are ``signoff run`` at SS, TT and FF. Hold is the
worst of the fast corner in either mode. Area is that of the standard cells and macros.

================================ ========= ======== =========== ========= ======== =========== ===== ===== =====================
Run                              Source    Level    Stage       WNS (ps)  TNS (ps) Hold (ps)   Ovfl. DRC   Area (um2)
================================ ========= ======== =========== ========= ======== =========== ===== ===== =====================
first-synthesis (LANES 4)        279849f   engine   synthesis   not timed n/a      n/a         n/a   n/a   37,432 cells
first-synthesis (LANES 2)        279849f   engine   synthesis   not timed n/a      n/a         n/a   n/a   28,591 cells
placement on the real RTL        3ef86df   engine   4_place     +21.7     0        +1.4 ideal  n/a   n/a   5,790
placement on the real RTL        3ef86df   cluster  4_place     -122.7    -525.9   +29.3 ideal n/a   n/a   not recorded
top-first-route (fences)         b2965fd+  cluster  4_place     +7.7      0        n/a         n/a   n/a   4,635 cells+macros
top-first-route (fences)         b2965fd+  cluster  6_global    +43.9     0        +6.7        0     171   4,635 cells+macros
top-route-closure                f22bfe4+  cluster  7_final     +57.4     0        +9.1        0     0     61,126 (with macros)
engine-first-route               b2965fd+  engine   sign-off    +42.6     0        +7.9        0     0     4,463 cells
engine-port-buffers-shift-hold   b2965fd+  engine   7_final     +20.0     0        +4.9        0     0     not signed off
engine-port-buffers-shift-hold   b2965fd+  engine   sign-off    +43.5     0        +8.2        0     0     4,464 cells
engine rebuild after RTL fixes   69e425a   engine   7_final     +20.8     0        +10.0       0     0     see sign-off
engine-signoff-after-rtl-fixes   69e425a   engine   sign-off    +27.4     0        +5.3        0     0     4,470 cells
engine-signoff-store-fence       cadad08   engine   7_final     +21.3     0        +0.9        0     0     see sign-off
engine-signoff-store-fence       4ddcd34   engine   sign-off    +30.6     0        +2.1        0     0     4,474 cells
top after port buffers, shift    cadad08   cluster  7_final     +23.8     0        +10.8       0     0     see sign-off
top after port buffers, shift    cadad08   cluster  sign-off*   +27.3     0        +9.5        0     n/a   4,794 cells
cluster-ir-mesh                  0f30e64   cluster  7_final     +17.8     0        +10.5       0     0     see sign-off
top-first-signoff                678f4ad   cluster  sign-off    +27.8     0        +9.5        0     520   4,794 cells
engine, macro-pin vias redrawn   5105687   engine   sign-off    +22.3     0        +6.7        0     0     4,473 cells
top probe, two cuts into M8      7d8b06f+  cluster  sign-off    +26.0     0        +11.4       0     0     4,763 cells
final-signoff                    bf6e7c3   engine   7_final     +9.6      0        +13.6       0     0     5,974 (with macros)
final-signoff                    bf6e7c3   engine   sign-off    +11.6     0        +13.5       0     0     4,508 cells
final-signoff                    bf6e7c3   cluster  7_final     +19.3     0        +9.4        0     0     61,440 (with macros)
final-signoff                    bf6e7c3   cluster  sign-off    +29.0     0        +7.5        0     0     4,825 cells
release-1.1 (ECO stage)          4d68a8b   engine   6_eco ECO   +9.6      0        +13.6       0     0     no cell added
release-1.1                      4d68a8b   engine   sign-off    +11.6     0        +13.5       0     0     4,508 cells
release-1.1                      4d68a8b   cluster  sign-off    +29.0     0        +7.5        0     0     4,825 cells
release-1.1-clean                62023a4   engine   sign-off    +11.6     0        +13.5       0     0     4,508 cells
release-1.1-clean                62023a4   cluster  sign-off    +29.0     0        +7.5        0     0     4,825 cells
release-1.2-first                2ca3f48   engine   7_final     +16.2     0        +13.4       0     0     spares in
release-1.2-first                2ca3f48   engine   sign-off    +18.1     0        +13.0       0     0     4,569 cells
release-1.2-first                2ca3f48   cluster  7_final     +29.9     0        +8.9        0     0     spares in
release-1.2-first                2ca3f48   cluster  sign-off    +38.1     0        +9.2        0     0     5,420 cells, FAIL
release-1.2                      5a8c4d1   engine   sign-off    +18.1     0        +13.0       0     0     4,569 cells
release-1.2                      5a8c4d1   cluster  sign-off    +38.1     0        +9.2        0     0     5,421 cells
release-1.2-clean                3a3997b   engine   sign-off    +18.1     0        +13.0       0     0     4,569 cells
release-1.2-clean                3a3997b   cluster  sign-off    +38.7     0        +10.5       0     0     5,428 cells
trace-1.0 (placement)            bf6e7c3   cluster  4_place     n/a       n/a      n/a         n/a   n/a   5,112.6 cells
trace-1.2 (placement)            3a3997b   cluster  4_place     -336      -8,115   n/a         n/a   n/a   5,182.4 cells
trace-no-keep                    3a3997b-  cluster  7_final     +4.2      0        n/a         n/a   n/a   4,651.6 cells
trace-port-8                     e621192   cluster  7_final     +7.4      0        +10.1       0     0     see sign-off
release-1.3                      c1e315a   engine   sign-off    +18.1     0        +13.0       0     0     4,569 cells
release-1.3                      c1e315a   cluster  sign-off    +12.7     0        +5.1        0     0     4,530 cells
trial-1.4                        b71a5c5   engine   sign-off    +16.1     0        +13.9       0     0     4,537 cells
trial-1.4                        b71a5c5   cluster  sign-off    +1.4      0        +8.8        0     0     4,551 cells, FAIL
trial-1.4 (top again)            50fcbbb   cluster  7_final     +20.4     0        +10.1       0     0     see sign-off
release-1.4                      22e562f   engine   sign-off    +16.1     0        +13.9       0     0     4,537 cells
release-1.4                      22e562f   cluster  sign-off    +22.2     0        +7.4        0     0     4,526 cells
================================ ========= ======== =========== ========= ======== =========== ===== ===== =====================

A source marked ``+`` ran on that commit with the back-end scripts that the next commits
added. A sign-off marked ``*`` ran without the function, DRC and mutant checks. The records of the runs are in this folder, named by date; final-signoff is ``2026-12-20-closure-full-run.rst``, whose release runs on the same build also passed. release-1.1 is ``2026-12-20-release-1.1-eco.rst``: the functional ECO on the 1.0 layouts, whose top keeps its 1.0 database. release-1.1-clean is ``2026-12-21-release-1.1-clean-run.rst``, the run on the corrected top configuration. release-1.2-first is ``2026-12-21-release-1.2-first-run.rst``, whose top sign-off failed its electrical check on slew, release-1.2 is ``2026-12-21-release-1.2.rst``, and release-1.2-clean is ``2026-12-21-release-1.2-clean-run.rst``, the run that signed off release 1.2. The trace runs are in ``2026-12-21-release-1.3-trace.rst``: their databases were not kept, a figure that their stage logs did not give is marked n/a, and a source marked ``-`` (trace-no-keep) ran with the placement change of 4cb5e26 alone. release-1.3 is ``2026-12-21-release-1.3-run.rst``, the run that signs off release 1.3. trial-1.4 and release-1.4 are in ``2026-12-22-release-1.4-run.rst``: the trial laid out the mended RTL with release 1.3's flow, and its top failed the electrical and yield-rule checks that 50fcbbb mends.
