Top routed without violations: bank straps, slice fences, engine pin edges, trunk layers
=========================================================================================

The run of the top on the committed scripts (``build/cluster``, engine read by the views
of its rebuilt layout) reached global routing without overflow, but detailed routing ended
with 171 violations and extraction stopped on the shorts, so there was no final database
or GDS. The team's rule check of that database also found 32 clock trunk wires below M6.
The router's report (``6_route.drc.rpt``) put the violations in three places:

=============================================== ===== ===========================================
Place                                           Count Rules and layers
=============================================== ===== ===========================================
Bank edges of the south rows (x 248-283 um)     79    shorts on M6, cut spacing on V5 and V6
Port strip at the channel mouth (y 126, 150 um) 59    shorts on M3, M5, M7, end-of-line on M3, M5
Engine south edges at the channel (y 133, 145)  33    shorts on M5 and M6 against the engines
=============================================== ===== ===========================================

Pictures of the three places before and after were drawn from the routed DEF with
``scripts/picture.tcl``; they are not kept in the repository.

Causes and fixes
----------------

The signals between the crossbar lanes cross the banks on M6 alone. Over the banks, the
bank grid's M6 straps stood every 1.08 um and took a third of the M6 tracks, while the
lanes' straps stood every 2.7 um on other tracks, so every wire jogged at the bank edges.
The banks' M6 straps now take the core grid's pitch (5.4 um) and lie on its tracks, one
macro grid for each bank row (``flow/cluster/pdn.tcl``). With fewer M6 straps the banks'
VDD drop rose from under 1.5% to 2.01% in the flow's own estimate, so the banks' M5 straps
were made twice as dense (1.08 um), which brings it to 1.80%.

At the channel mouth, the muxes (AO32) and output inverters of the east engines' issue and
result slices had lost their names in synthesis, were not fenced with their flops, and
gathered at the mouth (251 AO32 and 151 INV cells in 10 um of the strip). Every cell on a
data net of one slice's flops alone now joins that slice's fence, and the two fences
nearest the channel get 20 more rows away from it, the outer fences moving out by as much
(``flow/cluster/place.tcl``). Growing the fences without the muxes made the mouth worse
(1,855 violations in an iteration of the router, stopped).

At the engines' south edges, the scan and status pins are 84 nm M5 stubs reached only along
their own tracks, and the top's M5 straps ran up to the edges on or beside six of those
tracks. The strap ends are now cut back 1.08 um from the engines, with their rail vias.
Moving the channel's M6 straps off the engine edges first changed nothing (35 violations at
the same twelve places); that move is kept, since it leaves 1.5 um between the edge and the
nearest strap.

The trunk nets (those with the yield rules' spacing rule) are held to M6-M7 by name through
the top's hook, as in the engine (``flow/cluster/route.tcl``, ``tools/cluster_hooks.tcl``).
The top's hooks had never been read by make, because ``tools/cluster.mk`` was not
included, so ``flow/cluster.mk`` now includes it. The earlier run therefore had the
router's crosstalk repairs on.

Figures
-------

Before is the run described above; after is ``build/cluster`` from the scripts as now.
Stage figures are the flow's own, functional mode, slow corner for setup, hold at slow and
fast. Area is that of the cells and macros.

======== ====== ======== ======== ========= ========= ======== ====== ==========
Stage    Run    WNS (ps) TNS (ps) Hold slow Hold fast Overflow DRC    Area (um2)
======== ====== ======== ======== ========= ========= ======== ====== ==========
4_place  before +7.7     0        not timed not timed                 61,475
4_place  after  +5.9     0        not timed not timed                 61,620
5_cts    before +13.8    0        +16.3     +5.0                      60,888
5_cts    after  +14.5    0        +20.8     +5.3                      60,994
6_global before +43.9    0        +25.9     +6.7      0
6_global after  +38.0    0        +28.4     +6.1      0
6_route  before                                                171
6_route  after                                                 0
7_final  before failed
7_final  after  +57.4    0        +30.3     +9.1      0        0      61,126
======== ====== ======== ======== ========= ========= ======== ====== ==========

========================================= ============== ==============
Check                                     Before         After
========================================= ============== ==============
Rule check, clock layers                  32 faults      0 faults
Rule check, longest trunk stub below M6   18.6 um        0.19 um
Hold buffers, clock tree and route stage  1,649          2,751
Flow's IR estimate, VDD / VSS             1.52% / 1.46%  1.80% / 1.46%
========================================= ============== ==============

The router's violation report of the run (``6_route.drc.rpt``) is empty. Lines from the
other reports::

    PASS clock_layers: 196 clock nets from clk,ring_clk (196 typed CLOCK), 48 above the
         leaf level with 3313.776 um on M6-M7; 242 stubs below M6, 12.881 um in all,
         longest 0.194 um (limit 0.5 um at a pin); 0 faults ; 0 unrouted
    check_rules cluster: 4 passed, 0 failed
    VDD worst_drop_mv 12.62 worst_drop_pct 1.80

``make finish-cluster``, ``make views-cluster`` and ``make check-rules-cluster`` passed.

What failed or was not checked
------------------------------

- Hold repair added about 1,100 more buffers than before (1,091 at the clock tree, 1,660 at
  the route stage), most on the AXI and issue input slices, whose registers are clocked up
  to 37 ps after the mean arrival. Clocking the port registers early within the port skew
  limit was not tried.
- The engine views used are those of 02:35-02:36 (with the scan arcs); no newer write
  appeared before the run.
- The first global route misses setup by 1.8 ps before repair, which the repair closes.
- The full sign-off run (``make signoff-cluster``) was started at 03:23 and had not ended
  when this record was written. By then its grid and IR check, placement, equivalence,
  antenna, parasitics and corners had passed (each listed only for a pending row under
  which nothing fails), and functional hold passed at every corner. Two shift-mode hold
  endpoints miss, because the top's flow repairs hold in the functional mode alone::

      fail hold/shift/SS: -0.061609 ns (at least 0), scan_in[82] to
           g_pin[1].u_result_slice.main_data[15]$_DFFE_PP_/SI; 2 of 11404 endpoints miss

  Also open: 117 ports reach logic with no buffer (``port_buffers``), the GDS's engine cell
  differs from its library in LVS, 80 unlisted scan crossings into the engines, and the
  simulation of the synthesized netlist fails (engine 0 result lost or repeated). The run
  read the working tree, which held uncommitted RTL and testbench edits.
- The comments of ``place.tcl`` and ``route.tcl`` were reworded after the run, so make will
  rerun those stages once.
