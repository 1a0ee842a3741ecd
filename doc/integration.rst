Integration notes
=================

``vpu_cluster`` is delivered as one hard block for the chip's vector array, placed 64 times.
It contains four copies of the hardened engine partition ``vpu_engine``. This document
lists what chip integration needs beyond the port tables in ``interface.rst``.

Hand-off views
--------------

=================== ========================================================================
View                Contents
=================== ========================================================================
GDS                 the cluster with the four engine copies, macros as black boxes
LEF                 abstract of the cluster, pins on their edges, M1 to M7 blocked over the
                    core, supply pins on M8 and M9
Liberty             timing views of the cluster at the slow, typical and fast corners,
                    written from the routed layout without driving cells at the ports
Verilog             the final netlist of each level
SPEF                parasitics of each level, extracted from the routed layout
SDC                 ``constraints/vpu_cluster.func.sdc`` and ``vpu_cluster.shift.sdc``
=================== ========================================================================

The Makefile builds each view from a clean checkout. The engine's own views (LEF, Liberty
at each corner, netlist and SPEF) are built first and used by the cluster.

Clocks and resets
-----------------

``clk`` enters at mid-height on the west edge and ``ring_clk`` on the south edge. The two
clocks are asynchronous and every crossing between them is synchronized inside the block.
``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, asynchronously to
their clocks, and must be held for at least 8 cycles of their running clock. The control
core and the NoC interface that drive the issue and AXI ports must be reset together with
``rst_n``, because transfers in flight are abandoned on both sides. A ring reset alone leaves
the core domain running.

After ``rst_n`` rises, the AXI and ring ports are ready within a few cycles, and the issue
ports once each engine has cleared its register file (about 70 cycles).

Port timing
-----------

======================= ========== ============================================================
Ports                   Edge       Budget outside the block
======================= ========== ============================================================
issue_*, result_*       west       40% of the ``clk`` period, in and out
axi_*                   north      55% of the ``clk`` period, in and out
ring_in_*, ring_out_*   south      45% of the ``ring_clk`` period, in and out
cluster_id              south      static strap, stable while either reset is released
scan_*, test_mode       south      shift at 100 MHz, ``scan_en`` and ``test_mode`` held at 0 in
                                   functional operation
======================= ========== ============================================================

Budgets count from the mean clock arrival at the block's registers, and every port is
registered next to its pin. Each input is driven by a cell no stronger than
``BUFx4_ASAP7_75t_R`` and each output sees 4 fF.

Power and layers
----------------

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9, where the
chip's grid connects. Every fourth M7 track is left free over the whole block for the
chip's NoC and test feedthroughs. The static IR-drop budget inside the block is 2% of the
supply at the top level and 1% in each engine, which leaves the chip its share of the 3%
limit per rail.

Scan
----

The block has 94 scan chains of at most 400 flip-flops, each on its own ``scan_in`` and
``scan_out`` port: 20 in each engine and 14 at the top, of which chain 93 holds the
``ring_clk`` flip-flops. Each chain inverts once for every odd number of SDFH flip-flops on
it, because their QN output drives the next scan input. ``test_mode`` opens every clock gate.

Ring register map
-----------------

The register map and packet format are in ``ring_registers.rst``. The STATUS register's
idle bits let software drain the engines and the AXI port before a planned core reset.
