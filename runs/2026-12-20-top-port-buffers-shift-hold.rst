Top after port buffers and shift-mode hold (top after port buffers, shift)
=========================================================================

The top's first full sign-off run (interrupted, no verdict) had shown 117 ports without a
buffer, two scan inputs missing hold in the shift mode by up to 61.6 ps, and 80 scan
crossings into the engines without an entry. The top flow now buffers every port that
meets logic before the tree and repairs hold a second time with the shift constraints, at
the tree and on the global routes; the configuration lists the engines' scan inputs.

The first rebuild read setup -33.3 ps at 7_final. The worst paths ran from
``issue_valid`` into the issue slices' data registers through six hold buffers, three of
them from the shift-mode repair::

    port_buffer_issue_valid_0_/Y (BUFx2_ASAP7_75t_R)       51.19
    hold24516/Y (HB1xp67_ASAP7_75t_R)                      34.98
    ...
    -33.34   slack (VIOLATED)

While shifting, every flop takes its scan input, so the shift-mode repair now ignores hold
at the data pins, and the port buffers are BUFx4 (BUFx6f for ``test_mode`` and
``scan_en``). The engine's ``test_mode`` net had broken the slew limit (0.36 ns at two
clock gates' SE pins, limit 0.32) and got a BUFx6f too.

============================== ======================= =======================
Figure                         First rebuild           After the fixes (cadad08)
============================== ======================= =======================
7_final setup, SS (ps)         -33.3 (TNS -245.5)      +23.8
7_final hold, FF (ps)          +5.2                    +10.8
hold buffers (global route)   3,595 (trial)           3,718
ports without a buffer         117 (first sign-off)    0 (989 port buffers)
============================== ======================= =======================

A sign-off run of the layout, timing and logic checks (folder lead-cluster-phys, without
bench, gate simulation, mutants and DRC) then passed size, equivalence, RTL, crossings,
placement, macros, grid, routing, power, corners, parasitics, slack (setup +27.3 ps, hold
+9.5 ps), clocks, electrical, SDC, constrained and exceptions. It failed only on stale
rows of the open list, on ``axi_wlast`` being unread (now allowed with its reason), on
LVS and levels until the engine had a passing run of its own, and on the static drop,
which ``2026-12-20-top-ir-mesh.rst`` follows.
