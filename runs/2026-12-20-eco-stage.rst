ECO stage on the routed databases (eco-stage)
=============================================

Each level now has a stage between routing and the finish, ``flow/eco.tcl``, which works on
the routed database as an ECO. It extracts parasitics as the finish does, reads them into
the slow and fast corners, and judges the functional mode and then the shift mode against
the level's margins (``engine_eco_margins`` and ``cluster_eco_margins`` in the Makefile).
Where a mode falls short, it repairs in an incremental round: the repairs place and resize
cells, the old cells are locked while the new ones are legalized, and only the nets whose
pins were added or moved are routed again. A database with nothing to repair is saved as it
is, which keeps a clean layout and its GDS unchanged (seen on the engine with no margin:
the same GDS, sha256 a016b575..., before and after the stage was added).

Thin hold in the engine
-----------------------

The engine's worst hold was in the shift mode at the fast corner: +6.7 ps in its sign-off
run on 5105687, +4.6 ps in the flow's own extraction. The paths are scan-chain hops
between neighbouring flops (``u_slide.scalar[19]/SI`` was the worst endpoint), where the
scan output of one flop reaches the next flop's SI over a few microns of wire and no
logic, so only the clock skew between the two flops sets the slack. Flat timing at the top
reads a block's hold 4 to 6 ps worse than the block alone, so the engine's stage keeps
10 ps of hold::

    6_eco.txt, engine
      before func_setup_ps 9.57 func_hold_ps 8.87 router_markers 0
      before shift_setup_ps 3300.66 shift_hold_ps 4.57
      cells added: 435, nets rerouted: 1106
      after shift_setup_ps 3299.30 shift_hold_ps 13.63 router_markers 0

The first version of the stage legalized its hold buffers without the yield rules' padding,
and ``make check-rules-engine`` found 139 padded cells without a free site beside them
(``u_loadstore.response_data[36]`` left of ``hold3632`` among them). The stage now applies
the yield rules before it legalizes, and the check passes (4 of 4).

============================ ============ ============ ============ ==========
Engine                       setup SS     hold (worst) cells added  padding
============================ ============ ============ ============ ==========
sign-off on 5105687          +22.3 ps     +6.7 ps      none         pass
ECO at 10 ps, no padding     +11.0 ps     +13.5 ps     431          139 faults
ECO at 10 ps, with padding   see the full run below    435          pass
============================ ============ ============ ============ ==========

The second row is the sign-off run of the engine on 6acbfea, whose bench and record checks
failed on a testbench then being edited; every layout check of that run passed.

The top
-------

At the top the stage found two setup endpoints short on its own extraction (``before
func_setup_ps -24.71``, at the address inputs of an L1 bank) and repaired them by resizing
four cells, with 14 nets routed again and no router marker. The same stage was tried on a
clock trunk net that changes M6 tracks through a short jog on M4 and M5
(``clknet_1_0__f_clk``): routed again alone and held to M6-M7, the router drew the jog
again (0.160 um against 0.168 um), so that attempt was taken out and the two jogs stand in
the open list.
