Release 1.2: the clean run that signs it off (release-1.2-clean)
================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit 3a3997b with an empty ``build/``, from 08:30 to 10:59 UTC. It built both levels from
release 1.2's sources to GDS, ran ``signoff run`` on ``signoff/vpu_engine.toml`` and
``signoff/vpu_cluster.toml``, every own check, the hand-off views with the spare lists and
the pictures. The release runs (``signoff run --release``) ran on the same build, each with
an ``--out`` folder of its own: the engine's from 09:05 to 09:44, once its sign-off had
ended, and the top's from 10:12 to 11:12, beside the run's last own checks.

Against run release-1.2 on 5a8c4d1, two commits changed the flow: the top's clock stage
keeps every trunk load 1 um from its driver's output pin (3a3997b, ``doc/yield_rules.rst``,
Trunk loads beside their driver), and ``make signoff`` runs the four-state check after the
engine is built (69d43ee). The engine's flow is unchanged, and its GDS and views equal those
of run release-1.2 (same checksums in ``runs/release-1.2.sha256``).

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    vpu_cluster  SIGNOFF PASS vpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release      SIGNOFF PASS vpu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 47 of 47, lock 2 of 2)
                 SIGNOFF PASS vpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults (levels 1 of 1, record 48 of 48, lock 2 of 2)

    make signoff: PASS

The engine's sign-off in ``make signoff`` found no lock of the specification's limits to
compare (lock not applicable), since the lock was put in place for the clone after the run
had started. The top's sign-off, which started later, and both release runs compared it
(lock 2 of 2 passed each).

Every own step passed: scan shift at both levels, the yield rules at both levels, both floorplan and spare
checks, the four-state check (now after the engine), flat timing, check-targets (16 of 16),
the rule restrictions, the hand-off with its spare lists, the abstracts' reserved tracks,
the integration session, the engine abstract against release 1.1's, the self-tests of the
spare and abstract checks, the probes, the lane counts and the self-tests of the RTL
benches.

Yield rules at the top
----------------------

The clock stage moved six trunk loads, four buffers and two clock gates, by 1.08 to 1.89 um
(``5_cts.log``), among them ``clkbuf_leaf_2__06267_``, the leaf buffer of the joint that run
release-1.2 failed on; after its last legalisation every trunk load was at least 1 um from
its driver, and the route stage listed none before detailed routing. ``make
check-rules-cluster``::

    PASS clock_layers: 235 clock nets from clk,ring_clk (235 typed CLOCK), 64 above the leaf level with 4144.720 um on M6-M7; 297 stubs below M6, 17.945 um in all, longest 0.352 um (limit 0.5 um at a pin); 0 faults ; 0 unrouted
    PASS padding: 17099 padded cells (57 padded masters in use), 0 without a free site on a side (occupied by: none); 0 sides at a row end;
    check_rules cluster: 4 passed, 0 failed

The engine's: 268 clock nets, 341 stubs below M5, longest 0.282 um, 4 passed, 0 failed.

Release 1.1 against 1.2
-----------------------

Worst slack, setup / hold in ps, from the sign-off runs (release-1.1-clean and this run):

======= ====== ====== ================ ================
Level   Mode   Corner 1.1 setup / hold 1.2 setup / hold
======= ====== ====== ================ ================
engine  func   SS     +11.6 / +35.5    +18.1 / +34.8
engine  func   TT     +137.0 / +22.8   +145.1 / +23.1
engine  func   FF     +205.4 / +13.5   +211.1 / +13.0
engine  shift  SS     +3300.6 / +35.5  +3307.1 / +34.8
engine  shift  TT     +3426.0 / +22.8  +3434.1 / +23.1
engine  shift  FF     +3494.4 / +13.5  +3500.1 / +13.0
top     func   SS     +29.0 / +26.7    +38.7 / +30.2
top     func   TT     +171.3 / +17.5   +176.1 / +20.0
top     func   FF     +239.0 / +7.5    +249.8 / +10.5
top     shift  SS     +740.1 / +26.7   +728.2 / +30.2
top     shift  TT     +858.4 / +17.5   +849.2 / +20.0
top     shift  FF     +921.6 / +7.5    +914.3 / +10.5
======= ====== ====== ================ ================

===================================== ================== ==================
Figure                                Release 1.1        Release 1.2
===================================== ================== ==================
engine cells synthesized              28,875             29,004
engine cells placed (sign-off)        32,103             32,528
engine hold buffers                   1,525              1,538
engine utilization, scan swap         52.5%              52.6% without spares, 53.0% with
engine spare groups, cells, area      none               30, 390, 42.43 um2 (0.94%)
engine flops in chains, longest       4,797, 240         4,827, 242
top cells placed (sign-off)           35,626             43,289
top hold buffers                      3,278              2,768
top utilization                       64.6%              64.6% without spares, 64.7% with
top spare groups, cells, area         none               46, 598, 65.06 um2 (1.21%)
top flops in chains, longest          4,729, 352         4,775, 355
drop, engine / top / both             0.67% / 1.10%      0.66% / 1.10% / 1.77%
cluster idle (check-targets)          5.4%               6.2% (4.831 of 78.327 mW)
SLVT share, engine / top              0% / 0%            0% / 0%
flat timing, func SS setup / hold     +11 / +26 ps       +18 / +29 ps
flat timing, func FF setup / hold     +249 / +9 ps       +246 / +10 ps
flat timing, shift SS setup / hold    +739 / +40 ps      +725 / +35 ps
flat timing, shift FF setup / hold    +920 / +12 ps      +913 / +11 ps
===================================== ================== ==================

The spare figures are those of ``make check-spares-engine`` and ``check-spares-cluster`` on
the routed DEF: the farthest placed cell lies 13.38 um from a group centre in the engine
(limit 15) and 34.34 um at the top (limit 35). Utilization is that of the scan netlist in
the engine, as at RTL freeze, and of the top's core, with and without the spare cells.

The top holds 14,180 rebuffer cells against 7,156 in release 1.1. They come from the
timing-driven global placement: its first repair added 1,175 um2 (+32.6%) of buffers at
iteration 60, at an overflow of 0.33, and the placement ended with 14,236 rebuffer cells and
+35.1% of area in all (``4_place.log``); the later stages add none. The spare cells are not
the cause: the same placement step on this run's scan netlist with the spare groups left
out (a scratch copy of ``flow/cluster/place.tcl``, 4 threads) added 1,175 um2 (+32.6%) at
its first repair as well and kept 14,314 rebuffer cells. Why the first repair came out so
much larger than in release 1.1 was not traced further; the extra cells are part of the
idle figure's rise from 5.4% to 6.2%.

Workload
--------

Cycles of the workload by lane count, before the scale-fetch change (the 1.1 RTL) and after
it (this run's ``make check-lanes``; the figures are equal, since no workload fetch waited
for a register other than its scale):

===== ================================ ================================
Lanes 1.1 RTL                          1.2 (this run)
===== ================================ ================================
2     17,304 (94.68%, 7.57 per cycle)  17,304 (94.68%, 7.57 per cycle)
3     13,479 (81.03%, 9.72 per cycle)  13,479 (81.03%, 9.72 per cycle)
4     9,578 (85.53%, 13.68 per cycle)  9,578 (85.53%, 13.68 per cycle)
===== ================================ ================================

Products are per engine and cycle. All 36 bench runs of ``make check-lanes`` passed, and
``make check-probes`` held no head scale fetch for a source register (0 of 21 fetches in
each engine in the scale_fetch test).

Worst paths
-----------

Three worst setup paths at SS and hold paths at FF for each level and mode, release 1.2:

::

    engine func setup SS +18.1 issue_valid -> u_issue_skid.spare_data[16]$_DFFE_PP_
    engine func setup SS +19.4 issue_valid -> u_issue_skid.spare_data[95]$_DFFE_PP_
    engine func setup SS +19.5 issue_valid -> u_issue_skid.spare_data[78]$_DFFE_PP_
    engine func hold FF +13.0 u_loadstore.u_request_slice.main_data[14]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[10]$_DFFE_PP_
    engine func hold FF +13.5 u_controller.u_result_slice.main_data[26]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[17]$_DFFE_PP_
    engine func hold FF +14.1 u_loadstore.u_request_slice.main_data[59]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[65]$_DFFE_PP_
    engine shift setup SS +3307.1 issue_valid -> u_issue_skid.spare_data[16]$_DFFE_PP_
    engine shift setup SS +3308.4 issue_valid -> u_issue_skid.spare_data[95]$_DFFE_PP_
    engine shift setup SS +3308.5 issue_valid -> u_issue_skid.spare_data[78]$_DFFE_PP_
    engine shift hold FF +13.0 u_loadstore.u_request_slice.main_data[14]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[10]$_DFFE_PP_
    engine shift hold FF +13.5 u_controller.u_result_slice.main_data[26]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[17]$_DFFE_PP_
    engine shift hold FF +14.1 u_loadstore.u_request_slice.main_data[59]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[65]$_DFFE_PP_
    top func setup SS +38.7 axi_awvalid -> u_axi_port.u_aw_slice.spare_data[4]$_DFFE_PP_
    top func setup SS +40.5 axi_bready -> u_axi_port.u_b_slice.main_data[0]$_SDFFE_PP0P_
    top func setup SS +40.6 axi_arvalid -> u_axi_port.u_ar_slice.spare_data[21]$_DFFE_PP_
    top func hold FF +10.5 u_ring_regs.scratch[10]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[10]$_SDFFE_PP0P_
    top func hold FF +10.6 u_ring_regs.axi_idle_sample$_SDFF_PP1_ -> u_ring_regs.g_counter[3].dotp_count[9]$_SDFFE_PP0P_
    top func hold FF +10.9 g_pin[1].u_issue_slice.spare_data[70]$_DFFE_PP_ -> g_pin[1].u_issue_slice.spare_data[73]$_DFFE_PP_
    top shift setup SS +728.2 cluster_id[2] -> u_ring_node.ring_out_data[22]$_DFF_P_
    top shift setup SS +728.6 cluster_id[2] -> u_ring_node.ring_out_data[18]$_DFF_P_
    top shift setup SS +729.5 cluster_id[2] -> u_ring_node.ring_out_data[17]$_DFF_P_
    top shift hold FF +10.5 u_ring_regs.scratch[10]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[10]$_SDFFE_PP0P_
    top shift hold FF +10.6 u_ring_regs.axi_idle_sample$_SDFF_PP1_ -> u_ring_regs.g_counter[3].dotp_count[9]$_SDFFE_PP0P_
    top shift hold FF +10.9 g_pin[1].u_issue_slice.spare_data[70]$_DFFE_PP_ -> g_pin[1].u_issue_slice.spare_data[73]$_DFFE_PP_

Release 1.1's are in ``2026-12-21-release-1.2.rst``.

Files
-----

The hand-off checksums of this run are ``runs/release-1.2.sha256`` (its header names
3a3997b; "tree not clean" there is ``runs/signoff.csv``, which the ``--record`` sign-off
runs rewrite before the hand-off is built). ``runs/signoff.csv`` holds this run's recorded
figures, and the pictures in ``doc/images`` come from this run.
