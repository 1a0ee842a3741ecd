Integration notes
=================

``vpu_cluster`` is delivered as one hard block of the chip's vector array and is placed 64
times. Its die is 347.568 x 278.640 um, and it contains four placements of the hardened
engine partition ``vpu_engine`` (89.712 x 125.550 um), 16 L1 banks (``fakeram_256x64``), the
crossbar, the AXI4 port and the ring node. Signals are routed on M1 to M7 and the supply mesh
is on M8 and M9. The ports and their transfer rules are specified in the interface document
(Interface, Cluster ports), and the ring registers in Ring registers.

Positions in this document are in um from the lower-left corner of the die, in the block's
own orientation (R0). The pins and supply shapes are those of the top's layout built from
commit 5105687 (``build/cluster/final.def`` and the abstract ``vpu_cluster.lef`` written
from it), and the engine's those of its layout from the same build. The signal pins are
placed by the floorplan script and keep their positions through the later stages.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases into
``build/handoff/engine`` and ``build/handoff/cluster``, with ``checksums.sha256`` and
``files.txt`` naming the commit and the run that made them.

=========== ====================================================================================
View        Contents
=========== ====================================================================================
GDS         the level with its blocks merged in (the engines into the cluster), the L1 banks and
            the register macros as empty cells (black boxes)
LEF         abstract: signal pins on M4 (west) and M5 (north, south), supply pins on M9 at the
            cluster and on M6 at the engine. M1 to M5, M8 and M9 are obstructed over the block
            but for the pins. M7 is obstructed but for every fourth track along the whole
            cluster, and M6 but for every fourth engine track over each engine copy
            (``vpu_cluster.tracks`` lists them)
Liberty     timing views at the slow, typical and fast corners, each written in a session of its
            own from the routed layout, without driving cells at the inputs
Verilog     the final netlist of each level, without taps and fillers
SPEF        parasitics at each corner, each extracted from the kit's single RC model
SDC         ``vpu_cluster.func.sdc`` and ``vpu_cluster.shift.sdc``, with each clock's mean
            register arrival resolved to a number for each corner (``::handoff_corner``,
            slow by default); they must be timed with propagated clocks
Spares      ``vpu_engine.spares.txt`` and ``vpu_cluster.spares.txt``: every spare cell's
            instance, cell, position in um and orientation in the level's own coordinates
=========== ====================================================================================

The engine's views are built first, and the top is laid out against them. ``make
check-abstract-tracks`` confirms on the abstracts that each reserved track is open and
every other track is obstructed, and ``make check-handoff-integration`` reads the
cluster's Liberty and abstract into a die of their own with the SDC of each mode, and
fails on any warning.

The M6 openings over the engines follow the engine's own M6 grid, which is offset from
the cluster's by 16 nm over the upright engines and 8 nm over the mirrored ones. A chip
wire on those tracks must follow the engine's grid there.

Pin map
-------

Every signal pin is placed on one of the west, north and south edges. The east edge has no
pin. West pins are on M4, north and south pins on M5, at least two tracks apart. Within a
group the bits are interleaved, so each span below is that of the group as a whole.

West edge (566 pins)
~~~~~~~~~~~~~~~~~~~~

======================================== ====== ===================== ===========================
Ports                                    Pins   Span in y (um)        Notes
======================================== ====== ===================== ===========================
``clk``                                  1      135.324               clock spine entry
``rst_n``                                1      143.292
issue and result ports of engine 0       141    171.708 to 189.180    opposite ``u_engine0``
issue and result ports of engine 2       141    156.924 to 170.364    between engine 0 and the
                                                                      clock
issue and result ports of engine 3       141    108.348 to 121.788    between the clock and
                                                                      engine 1
issue and result ports of engine 1       141    89.532 to 107.196     opposite ``u_engine1``
======================================== ====== ===================== ===========================

Engine ``e`` owns bit slice ``e`` of every issue and result bus (``issue_instr[32*e+31:32*e]``,
``issue_tag[4*e+3:4*e]``, ``issue_valid[e]`` and so on), 141 pins in all.

North edge (394 pins)
~~~~~~~~~~~~~~~~~~~~~

================================================== ====== =====================
Ports                                              Pins   Span in x (um)
================================================== ====== =====================
write address: ``axi_aw*``                         51     219.420 to 225.852
write response: ``axi_b*``                         8      222.012 to 225.468
write data: ``axi_w*`` but ``axi_wlast``           146    227.868 to 262.716
``axi_wlast`` (not read, see Interface)            1      345.468
read address: ``axi_ar*``                          51     229.212 to 241.020
read data: ``axi_r*``                              137    241.596 to 282.012
================================================== ====== =====================

South edge (264 pins)
~~~~~~~~~~~~~~~~~~~~~

================================================== ====== =====================
Ports                                              Pins   Span in x (um)
================================================== ====== =====================
``scan_en``                                        1      67.740
``scan_in[79:0]`` (engine chains)                  80     16.668 to 207.036
``scan_out[79:0]``                                 80     44.604 to 150.012
``scan_in[93:80]`` (top chains)                    14     0.732 to 346.812
``scan_out[93:80]``                                14     168.924 to 179.580
``ring_rst_n``                                     1      209.148
``ring_in_valid``, ``ring_in_data``                33     211.932 to 230.076
``ring_out_valid``, ``ring_out_data``              33     211.644 to 231.708
``cluster_id``                                     6      213.948 to 215.484
``ring_clk``                                       1      220.572
``test_mode``                                      1      240.156
================================================== ====== =====================

Engine partition
~~~~~~~~~~~~~~~~

The engine is placed at (16.224, 145.296) as ``u_engine0`` and (117.792, 145.296) as
``u_engine2``, both R0, and at (16.224, 7.866) as ``u_engine1`` and (117.792, 7.866) as
``u_engine3``, both mirrored about the x axis (MX), so every engine's south pins face the
mid-height channel. In the engine's own coordinates its pins are:

======================================== ====== ======= =====================================
Ports                                    Edge   Layer   Span (um)
======================================== ====== ======= =====================================
``issue_*``, ``result_*`` (141)          west   M4      y 26.172 to 43.932
``l1_*`` (153)                           east   M4      y 26.940 to 43.932
``clk``                                  south  M5      x 4.380
``rst_n``                                south  M5      x 6.876
``status_*`` (3)                         south  M5      x 19.836 to 24.060
``test_mode``                            south  M5      x 25.596
``scan_en``, ``scan_in[19:0]``           south  M5      x 0.732 to 88.668
``scan_out[19:0]``                       south  M5      x 28.956 to 32.220
``VDD``, ``VSS``                         core   M6      24 groups of three wires each, see Supply
======================================== ====== ======= =====================================

Clocks and resets
-----------------

============ ====================== =============================== ================================
Clock        Pin                    Period                          Uncertainty (setup, hold)
============ ====================== =============================== ================================
``clk``      west, y 135.324, M4    1.111 ns (func), 10 ns (shift)  3% of the period (33.4 ps) in
                                                                    func, 300 ps in shift, and 8 ps
``ring_clk`` south, x 220.572, M5   10 ns in both modes             300 ps and 8 ps
============ ====================== =============================== ================================

The two clocks are asynchronous. Every crossing between them is synchronized inside the
block, and the paths of a crossing are bounded to 1.111 ns in both modes. ``rst_n`` and
``ring_rst_n`` are asynchronous inputs. Each enters a two-flop synchronizer in its own
domain, and ``ring_rst_n`` also enters one in ``clk`` for the core side of the ring
crossing. Each reset must be held low for at least 8 cycles of its running clock.
``cluster_id`` is a static strap and may change only while both resets are asserted. The
three are bounded to one core period (1.111 ns) from the pin instead of having a budget.

Seen at the pins, a core reset proceeds as follows, counting the first ``clk`` edge that
samples ``rst_n`` low as edge 1. The edge-by-edge sequence inside the block is given in the
specification (Legnano-VPU specification, Clocks, resets and modes).

======================= =============================================================================
Edge                    At the pins
======================= =============================================================================
1 and 2                 ``rst_n`` passes the synchronizer
3                       ``issue_ready`` and the AXI ready outputs fall to 0. A transfer on this edge
                        is still accepted and then abandoned.
4                       the top's logic is in reset, readies stay 0 while the reset lasts, and ring
                        accesses are answered with status ``CORE_RESET``. ``result_valid``,
                        ``axi_bvalid`` and ``axi_rvalid`` are 0 from this edge until a transfer
                        accepted after the release is answered.
5                       the engines are in reset
======================= =============================================================================

The release follows the same sequence, and the issue and AXI ports are ready from the fifth
edge that samples ``rst_n`` high. Each engine then clears its register file before it takes
an instruction, about 70 cycles after the release, so an issue port's pin slice takes two
instructions and holds its ready at 0 until then. The L1 contents are kept. The
control core and the NoC interface on ``clk`` must be reset together with ``rst_n``,
because transfers in flight on the issue, result and AXI ports are abandoned on both sides.

A ring reset alone resets the ring node and both sides of the ring crossing, and leaves the
engines, the L1, the AXI port and the ring registers running. The node leaves reset two
``ring_clk`` edges after ``ring_rst_n`` rises. While it is in reset it sends nothing, so
words that reach it in that time are lost, other clusters' traffic included. An access in
flight is abandoned, and the master must send it again.

Port budgets
------------

Every port budget is a share of the clock period given to the logic outside the block,
counted from the mean arrival of the clock at the block's registers. Every port is
registered next to its pin. The sign-off drives each input from ``BUFx4_ASAP7_75t_R`` and
loads each pin with 4 fF.

========================================== ============ ============================ ===================
Ports                                      Clock        Budget outside the block     Modes
========================================== ============ ============================ ===================
``issue_*``, ``result_*``                  ``clk``      40%, in and out              func and shift
``axi_*``                                  ``clk``      55%, in and out              func and shift
``ring_in_*``, ``ring_out_*``              ``ring_clk`` 45%, in and out              func and shift
``scan_in[92:0]``, ``scan_out[92:0]``      ``clk``      40%, in and out              shift (a false
                                                                                     path in func)
``scan_in[93]``, ``scan_out[93]``          ``ring_clk`` 40%, in and out              shift (a false
                                                                                     path in func)
``rst_n``, ``ring_rst_n``, ``cluster_id``  none         bounded to 1.111 ns, no hold both
                                                        check
``scan_en``, ``test_mode``                 none         constant in each mode        both
========================================== ============ ============================ ===================

The shift mode keeps the functional shares at its 10 ns period, so that no port is left
without a clock. Scan ports have no budget of their own in the specification and take the
issue ports' 40%. Inside the block, each engine port keeps 40% of the period and leaves 60%
to the top's register, the channel wiring and its repeaters.

Supply
------

The supply pins are ``VDD`` and ``VSS`` on M9, which are also the straps of the top's mesh.
The chip's grid connects to them and to nothing below M9.

====== ====== ======================== ======== =========================== =================
Layer  Net    Strap centres (um)       Width    Extent (um)                 Straps
====== ====== ======================== ======== =========================== =================
M9     VSS    x = 16.08 + 6k, k 0..55  2.0 um   y 1.071 to 277.569           56, supply pins
M9     VDD    x = 19.08 + 6k, k 0..54  2.0 um   y 1.071 to 277.569           55, supply pins
M8     VSS    y = 16.08 + 6k, k 0..43  2.0 um   x 1.080 to 346.464           44
M8     VDD    y = 19.08 + 6k, k 0..43  2.0 um   x 1.080 to 346.464           44
====== ====== ======================== ======== =========================== =================

Each rail's straps lie at a 6 um pitch, the two rails 3 um apart, so 1 um of each layer is
left between two straps. M8 and M9 are joined by via arrays at a cut pitch of 0.114 um
wherever two straps of one net cross. The mesh reaches the top's M6 straps and the engines'
M6 supply pins through groups of three minimum-width M7 wires, one group for each rail every
5.12 um (VSS at x = 5.392, 5.456 and 5.520 um, VDD at 5.648, 5.712 and 5.776 um, each plus
5.12k um, k 0..66), with one more pair of groups over the centre line of each engine column.
Each group wire meets each M8 strap with two cuts. The engine's own grid ends in the same groups on M6, which are its supply pins
(VSS at y = 5.392 + 5.12k um, VDD at 5.648 + 5.12k um, three wires 0.064 um apart, k 0..23).

The drop figures assume that the chip feeds each rail from bumps every 48 um, with three
feed points 7 um apart along an M9 strap under each 16 um pad:

====== ========================== ========================================= ===========
Rail   x (um)                     y (um)                                    Points
====== ========================== ========================================= ===========
VDD    19.08 + 48i, i 0..6        13, 20 and 27, each plus 48j, j 0..5      126
VSS    34.28 + 48i, i 0..6        37, 44 and 51, each plus 48j, j 0..4      105
====== ========================== ========================================= ===========

A chip grid with sparser feed points to the M9 straps raises the drop above the figures
below.

Static drop budget
~~~~~~~~~~~~~~~~~~

The static IR-drop limit of the specification is 3% of the supply per rail for the whole
cluster. The drops of the engine and the top add, so the limit is shared as 1% in each
engine and 2% at the top, and the cluster takes the whole 3%. The sign-off measures the top
from ideal sources at the feed points above, so the drop in the chip's own grid and bumps
up to those points is outside the 3% and must be budgeted by the chip. The macros are
counted at 1.5 mW for each ``fakeregfile_64x64`` and 3 mW for each ``fakeram_256x64``, so
every drop figure is an estimate.

Reserved tracks
---------------

Every fourth track of M7 over the top, and of M6 over each engine, is kept free for the
chip's NoC and test feedthroughs. The yield rules block these tracks for the whole die
(Yield rules), so no signal, clock wire, strap or pin of the block lies on them, as
check-rules-engine and check-rules-cluster found on release 1.4's routed databases (run
release-1.4 on 22e562f).

====== ========== ========== =============== =========== ================================ ==========
Level  Layer      Direction  Track grid (um) Blockage    Reserved centres (um)            Reserved
                                                         width                            tracks
====== ========== ========== =============== =========== ================================ ==========
top    M7         vertical   x = 0.016 +     0.032 um    x = 0.208 + 0.256k, k 0..1356    1,357 of
                             0.064n                                                       5,431
engine M6         horizontal y = 0.016 +     0.032 um    y = 0.208 + 0.256k, k 0..489     490 of
                             0.064n                      (engine coordinates)             1,962
====== ========== ========== =============== =========== ================================ ==========

The reserved tracks are the tracks of index 3, 7, 11 and so on of the kit's grid on that
layer, counted from the die edge. A feedthrough on a reserved M7 track crosses the engines
below it. The reserved M6 tracks lie inside the engines, under the top's M7.

Scan
----

The block has 94 scan chains of at most 400 flops, each on its own ``scan_in`` and
``scan_out`` port. Chains 0 to 79 are the engines' (engine ``e`` on bits 20e to 20e+19),
chains 80 to 92 are the top's ``clk`` flops and chain 93 is the top's ``ring_clk`` flops.
No chain mixes the two clocks, and no chain ends on a synchronizer's first stage. The
spare flops are chain members like every other. The longest chain holds 242 flops in the
engine and 355 at the top (``make check-floorplan-engine`` and ``check-floorplan-cluster``,
run release-1.4). The order of the flops in each chain is written by the layout to
``build/engine/scan_chains.txt`` and ``build/cluster/scan_chains.txt``.

Every scan flop is an ``SDFH`` cell, whose QN output drives the next scan input. Each flop
therefore inverts, and a chain of odd length returns its data inverted.

======= ============ ============= ================== ========================================
Mode    ``scan_en``  ``test_mode`` Clocks             Use
======= ============ ============= ================== ========================================
func    0            0             1.111 ns and 10 ns functional operation
shift   1            1             10 ns both         scan load and unload, every clock gate
                                                      held open through its test enable
======= ============ ============= ================== ========================================

There is no capture mode in the sign-off set, and at-speed capture is not planned. In the
RTL, ``scan_out`` is tied to 0. The chains are stitched in the layout, and the stitched
netlists are the views above.

Spare cells
-----------

Each level holds groups of spare cells for metal-only ECOs, 30 in each engine and 46 at the
top (``doc/plan.rst``, Spare cells), listed in the hand-off. Every placed cell lies within 15
um of a group centre in the engine and 35 um at the top. An instance is named
``spare_gNN_KIND_I`` and can be found by query (``get_cells spare_*``). The group's gate
inputs are held by its own ``spare_gNN_tiehi`` and ``spare_gNN_tielo``, its gate outputs are
open, and every spare is fixed and ``dont_touch`` but the flop.

An ECO takes the gates of the group nearest to the logic it changes. In a session on the
routed database, each pin that the change uses is disconnected from the tie net and
connected to its new net, and the output pin to its load. The nets whose pins changed lose
their wires and are routed with every other net held, and the level is timed and checked
again as ``doc/eco.rst`` describes. No cell moves, so the ECO's ``[frozen]`` table keeps
placement and base layers. The spare flop is a clock-tree sink and a scan-chain member
already: a change that needs a register reconnects only its ``D`` pin, and the chain's order
and length stay as listed in ``scan_chains.txt``. The ``dont_touch`` flag of a taken gate is
cleared before it is reconnected.

Power
-----

The figures below come from the sign-off's power analysis of each level at the typical
corner, in mode func at 1.111 ns with extracted parasitics, and from the project's own
idle analysis. The workload is the testbench's sustained MXFP8 matrix multiply
(``+test=workload``) and the idle run is ``+test=idle`` (clocks running, nothing issued).
The macros have typical-only views and stated powers, so every figure that includes them is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 26 10

   * - Figure
     - Value
     - Corner and workload
     - Run
     - Commit
   * - cluster, total (sign-off)
     - 129.5 mW
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - cluster, macros: four engines and 16 L1 banks (sign-off)
     - 123.8 mW
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - engine, total (sign-off)
     - 40.3 mW
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - engine, its six register macros (sign-off, Liberty internal power included)
     - 31.2 mW
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - cluster standard cells, idle against workload (own analysis)
     - 4.876 of 79.173 mW (6.2%)
     - TT, idle and workload
     - check-targets (README, Targets and results)
     - 22e562f
   * - top standard cells alone, idle against workload (own analysis)
     - 2.673 of 5.437 mW (49.2%)
     - TT, idle and workload
     - check-targets
     - 22e562f
   * - four engines' standard cells, idle against workload (own analysis)
     - 2.203 of 73.736 mW (3.0%)
     - TT, idle and workload
     - check-targets
     - 22e562f
   * - static drop, engine
     - 0.67%
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - static drop, top
     - 1.11%
     - TT, workload
     - ``runs/2026-12-22-release-1.4-run.rst``
     - 22e562f
   * - static drop, both levels together
     - 1.77%
     - TT, workload
     - check-targets
     - 22e562f

All figures are release 1.4's, from run release-1.4 on 22e562f, and meet their limits: idle at
most 15% of the workload's standard-cell power for the cluster, and drop within 1% in the
engine, 2% at the top and 3% for both. The top's sign-off counts each engine at the
17.97 mW set in ``signoff/vpu_cluster.toml``: its standard cells at 8.968 mW, from the
engine's own sign-off in run release-1.2-clean (40.177 mW, of which 31.208 mW are its
register macros' Liberty power), and 1.5 mW for each of six register macros. Release 1.4's
engine draws 9.061 mW in its standard cells (40.271 mW in all), so the top's figure counts
each engine 0.09 mW low, 0.37 mW (0.3%) of the cluster's total. The engine's own sign-off counts its register macros' Liberty internal
power on top of the stated 1.5 mW per macro, hence 40.2 mW. The idle analysis takes
activity from the bench runs and, for combinational nets, from the timer's propagation, so
its absolute figures differ from the sign-off's and the ratio is an estimate on the low side.
The top's own standard cells drew 2.673 mW idle, of which 1.166 mW in the clock tree,
1.395 mW in registers, 0.013 mW in repeaters, 0.095 mW in the spare cells (0.055 mW on the
spare flops' clock pins) and 0.003 mW in other cells. The sign-off figures are recorded in
``runs/signoff.csv``.

Ring register map
-----------------

The packet format, the register map and the access rules are given in Ring registers. The
STATUS register's idle bits let software drain the engines and the AXI port before a
planned core reset.
