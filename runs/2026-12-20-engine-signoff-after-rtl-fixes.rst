Engine sign-off after the RTL fixes
===================================

The engine was rebuilt from synthesis to GDS on commit 69e425a, which holds the
scale-entry fix and the narrowing-overlap rule, and ``make signoff-engine`` ran the
sign-off in full in both modes at SS, TT and FF.

Every layout, deck and timing check passed: placement, macros, grid, routing (0 router
violations), LVS, DRC (0 markers beyond the 14,718 stock ones), IR drop, parasitics,
corners, slack, clocks, electrical, SDC, constrained and exceptions, and the logic checks
size, equivalence, RTL comparison, structure and crossings. The bench passed all eleven runs
and coverage reached 100% of lines and branches. The verdict was still FAIL::

    FAIL  bench   fail pending/run/test=core_reset: nothing fails under the pending row
    FAIL  rtl     fail pending/*: nothing fails under the pending row vpu_engine:rtl
    OPEN  gatesim fail synth/test=directed: ... engine 1: unexpected result data cc113beb
    OPEN  mutants with no mutant on, run test=directed ... does not pass on the RTL as Yosys reads it
    OPEN  record

The two failures were stale rows of the open list, removed afterwards. Gate simulation and
the mutant check both fail because the RTL of the slide and arithmetic units reads
differently in the simulator and in synthesis; that is the next RTL fix. ``record`` waits
for a run with ``--record``.

================================== ============= =============
Figure                             Before (sign-off of b2965fd+)  After
================================== ============= =============
setup slack, func SS (ps)          +43.5         +27.4
hold slack, worst (ps)             +8.2          +5.3 (shift FF)
clock skew (ps)                    22            22
IR drop                            0.66%         0.66%
standard cell area (um2)           4,464         4,470
utilization                        55.2%         55.1%
router violations, DRC markers     0, 0          0, 0
================================== ============= =============
