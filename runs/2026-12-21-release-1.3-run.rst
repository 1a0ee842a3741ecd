Release 1.3: the clean run that signs it off (release-1.3)
==========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit c1e315a with an empty ``build/``, from 14:17 to 15:43 UTC. The specification's lock was
in place beside the clone before the run started, so both levels' sign-off compared it. The
run built both levels from release 1.3's sources to GDS, ran ``signoff run`` on
``signoff/vpu_engine.toml`` and ``signoff/vpu_cluster.toml``, every own check, the hand-off
views with the spare lists and the pictures. The release runs (``signoff run --release``)
ran on the same build, each with an ``--out`` folder of its own: the engine's from 14:39 to
15:03, once its sign-off had ended, and the top's from 15:32 to 16:15, beside the run's last
own checks. The commits after c1e315a add report targets (``make report-buffers``,
``make report-run-figures``) and documents; they change no layout and no check.

Against release 1.2 (run release-1.2-clean on 3a3997b), the engine's flow and sources are
unchanged, and its GDS and views equal release 1.2's (``runs/release-1.2.sha256``; see
Files). The top's flow changed in three ways (``doc/timing_closure.rst``):

- its timing-driven placement keeps none of its repairs, which were made under an ideal
  clock (4cb5e26);
- its hold repairs mend only the ends under their margin (1e5591a, 49e4ddb);
- its ECO stage repairs hold to 10 ps, and to 8 ps more at the registers that capture input
  ports, since flat timing counts the port budgets from an earlier mean clock arrival
  (4cb5e26, e621192).

The trace runs that found the cause are in ``runs/2026-12-21-release-1.3-trace.rst``. The
release's sources were laid out first as trial trace-port-8. This run's top GDS equals that
trial's (sha256 921bcf01...).

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    vpu_cluster  SIGNOFF PASS vpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release      SIGNOFF PASS vpu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 47 of 47, lock 3 of 3)
                 SIGNOFF PASS vpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults (levels 1 of 1, goals 3 of 3, record 48 of 48, lock 3 of 3)

    make signoff: PASS

Both levels compared the lock (lock 3 of 3 each). The top's goals passed 3 of 3, among them
the new goal on ``cell_area_um2``: 4,529.6 um2, at most 4,890.

Every own step passed: scan shift at both levels, the yield rules at both levels, both
floorplan and spare checks, the four-state check, flat timing, check-targets (21 of 21, with
the rows on rebuffer cells, hold buffers and the idle figures against release 1.2), the rule
restrictions, the hand-off with its spare lists, the abstracts' reserved tracks, the
integration session, the engine abstract against release 1.1's, the self-tests of the spare
and abstract checks, the probes, the lane counts and the self-tests of the RTL benches.

Release 1.2 against 1.3
-----------------------

Worst slack, setup / hold in ps, from the sign-off runs (release-1.2-clean and this run;
``make report-run-figures``):

======= ====== ====== ================ ================
Level   Mode   Corner 1.2 setup / hold 1.3 setup / hold
======= ====== ====== ================ ================
engine  func   SS     +18.1 / +34.8    +18.1 / +34.8
engine  func   TT     +145.1 / +23.1   +145.1 / +23.1
engine  func   FF     +211.1 / +13.0   +211.1 / +13.0
engine  shift  SS     +3307.1 / +34.8  +3307.1 / +34.8
engine  shift  TT     +3434.1 / +23.1  +3434.1 / +23.1
engine  shift  FF     +3500.1 / +13.0  +3500.1 / +13.0
top     func   SS     +38.7 / +30.2    +12.7 / +12.2
top     func   TT     +176.1 / +20.0   +160.8 / +12.4
top     func   FF     +249.8 / +10.5   +238.2 / +5.1
top     shift  SS     +728.2 / +30.2   +609.6 / +12.2
top     shift  TT     +849.2 / +20.0   +778.2 / +12.4
top     shift  FF     +914.3 / +10.5   +871.8 / +5.1
======= ====== ====== ================ ================

The top keeps less slack than in release 1.2. Its worst setup path is now an AXI write input
into the W slice, which carries a hold buffer for flat timing (+12.7 ps). Its worst hold path
runs from a crossbar slice into an L1 bank (+5.1 ps at FF), which the constraints time with
the banks' typical-only view derated by 10%. Without the padding of release 1.2, the top's
ends sit nearer their margins.

===================================== ======================== ========================
Figure                                Release 1.2              Release 1.3
===================================== ======================== ========================
top cells placed (check-targets)      43,289                   31,511
top rebuffer cells                    14,180                   461
top hold buffers                      2,768                    1,179
top standard-cell area (sign-off)     5,427.7 um2              4,529.6 um2
top wire length (sign-off)            597,260 um               592,826 um
top utilization, with / without       64.63% / 64.56%          63.69% / 63.62%
spares (cells and macros in the core)
top standard cells in the core        13.85% / 13.68%          11.55% / 11.39%
outside the macros, with / without
spares
top spare groups, cells, area         46, 598, 65.06 um2       46, 598, 65.06 um2
top flops in chains, longest          4,775, 355               4,775, 355
drop, engine / top / both             0.66% / 1.10% / 1.77%    0.66% / 1.11% / 1.77%
cluster idle (check-targets)          6.17% (4.831 of          6.11% (4.764 of
                                      78.327 mW)               77.950 mW)
top, idle / workload                  2.688 / 5.873 mW         2.621 / 5.456 mW
cluster power (sign-off, TT,          129.4 mW                 129.5 mW
workload)
SLVT share, engine / top              0% / 0%                  0% / 0%
flat timing, func SS setup / hold     +18 / +29 ps             +18 / +4 ps
flat timing, func FF setup / hold     +246 / +10 ps            +245 / +5 ps
flat timing, shift SS setup / hold    +725 / +35 ps            +606 / +14 ps
flat timing, shift FF setup / hold    +913 / +11 ps            +870 / +6 ps
===================================== ======================== ========================

Release 1.2's figures are those of its record (``2026-12-21-release-1.2-clean-run.rst``),
except for the classes and the power breakdown below. Those come from the top of 3a3997b
built again (``make finish-cluster views-cluster``, 8 threads), whose GDS equals release
1.2's checksum, with this release's ``make report-buffers`` and ``make idle-power``. That
rebuild reproduced release 1.2's idle figures to the last digit (4.831 of 78.327 mW).
Utilization counts the sign-off's standard-cell area and the macros (four engines of
11,263.3 um2 and 16 banks of 702.2 um2) in the core of 95,491.8 um2. The spare figures are
those of ``make check-spares-cluster``: the farthest placed cell lies 34.13 um from a group
centre (limit 35).

Rebuffer and hold cells by class
--------------------------------

``make report-buffers`` classes each cell by the worst path through it: rebuffer cells by
the worst setup path at SS, hold cells by the worst hold path at FF, both in func mode with
the engines' views. A buffer with no functional path is counted as scan where every pin
beyond it is a scan pin or port.

====================== ========== ========== ========== ==========
Class                  Rebuffer   Rebuffer   Hold       Hold
                       1.2        1.3        1.2        1.3
====================== ========== ========== ========== ==========
crossbar to banks      4,613      176        18         11
banks to crossbar      1,916      2          0          0
port strip             1,774      50         1,525      499
engine L1              1,884      4          104        1
scan                   1,900      10         163        249
AXI                    701        100        901        415
crossbar other         1,107      78         57         0
ring                   277        41         0          4
other                  8          0          0          0
total                  14,180     461        2,768      1,179
====================== ========== ========== ========== ==========

The largest hold classes, in both releases, start at input ports: issue and result ports into
the issue slices (1,428 in release 1.2, 499 now) and AXI ports into the AXI slices (901 and
415). Their clock skew comes from the port budgets, which count from the register nearest
the mean clock arrival, while the slices are clocked later than that register. Port
registers stay within the sign-off's skew bound: at most 21.0 ps at FF against 55.6 ps
(``clocks``, port_skew). The scan class grew from 163 to 249, probably because release
1.2's padding of functional ends had already delayed some scan inputs. The cause and the ECO margin for the
input ports are described in ``doc/timing_closure.rst`` (Hold padding).

Power by kind of cell
---------------------

The top's own standard-cell power at TT, in mW, from ``make idle-power``
(``build/owncheck/idle_power.txt``):

============== ============= ============= ============= =============
Kind           Idle 1.2      Idle 1.3      Workload 1.2  Workload 1.3
============== ============= ============= ============= =============
clock tree     1.174         1.115         1.493         1.477
registers      1.396         1.396         2.312         2.328
repeaters      0.018         0.012         1.471         0.959
spare cells    0.096         0.095         0.096         0.095
other          0.005         0.003         0.502         0.597
top in all     2.688         2.621         5.873         5.456
============== ============= ============= ============= =============

Repeaters are the buffers and inverters that the repairs put in, clock-tree cells aside; the
spare cells' row includes their flops. The spare flops draw 0.056 mW idle, on their clock
pins, since their data stays low. That is 2.1% of the top's idle figure and 1.2% of the
cluster's (4.764 mW), which release 1.1 did not have. Without them, the cluster's idle ratio
would be 6.04%. The workload's repeater power fell by 0.51 mW with the rebuffer cells, and the other cells,
the logic, drew 0.10 mW more.

Workload
--------

The RTL did not change. ``make check-lanes`` ran all 36 bench runs with the cycle counts of
release 1.2 (17,304 at two lanes, 13,479 at three, 9,578 at four). The sign-off's bench
measured 94.68% of peak.

Worst paths
-----------

Three worst setup paths at SS and hold paths at FF of the top in each mode, release 1.3
(``make report-run-figures``)::

    top func setup SS +12.7 axi_wvalid -> u_axi_port.u_w_slice.spare_data[59]$_DFFE_PP_
    top func setup SS +19.4 axi_wvalid -> u_axi_port.u_w_slice.spare_data[28]$_DFFE_PP_
    top func setup SS +19.8 axi_wvalid -> u_axi_port.u_w_slice.spare_data[119]$_DFFE_PP_
    top func hold FF +5.1 u_crossbar.g_input[3].u_slice.main_data[8]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top func hold FF +6.4 u_crossbar.g_input[3].u_slice.main_data[1]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top func hold FF +6.4 u_crossbar.g_input[3].u_slice.main_data[7]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top shift setup SS +609.6 cluster_id[2] -> u_ring_node.ring_out_data[23]$_DFF_P_
    top shift setup SS +610.6 cluster_id[2] -> u_ring_node.ring_out_data[2]$_DFF_P_
    top shift setup SS +611.0 cluster_id[2] -> u_ring_node.ring_out_data[17]$_DFF_P_
    top shift hold FF +5.1 u_crossbar.g_input[3].u_slice.main_data[8]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top shift hold FF +6.4 u_crossbar.g_input[3].u_slice.main_data[1]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top shift hold FF +6.4 u_crossbar.g_input[3].u_slice.main_data[7]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram

Release 1.2's are in ``2026-12-21-release-1.2-clean-run.rst``. The engine's are unchanged.

Files
-----

The hand-off checksums of this run are ``runs/release-1.3.sha256`` (its header names
c1e315a; "tree not clean" there is ``runs/signoff.csv``, which the ``--record`` sign-off
runs rewrite before the hand-off is built). The engine's GDS, LEF, tracks, netlist, Liberty
and SPEF files and its spare list have the checksums of ``runs/release-1.2.sha256``. Its two
SDC files differ only in their header, which names the commit and the time of the hand-off:
their bodies equal those of release 1.2's hand-off, built again from 3a3997b. ``runs/signoff.csv`` holds this run's recorded
figures, and the pictures in ``doc/images`` come from this run.

The test command, ``.ci/run`` on a clean clone of c84928c with an empty home folder, passed
23 of 23 steps in 1,143 s, from 15:49 UTC.
