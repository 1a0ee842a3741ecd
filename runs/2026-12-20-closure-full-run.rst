The full run from a clean checkout (final-signoff)
==================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit bf6e7c3 with an empty ``build/``: both levels from the RTL to GDS, the sign-off of
each with its figures written to ``runs/signoff.csv``, every own check, the hand-off views
and the pictures. The release runs (``signoff run --release``) ran on the same build beside
it, each into a folder of its own. Later commits change only documents, records and the
order of the own checks in ``make signoff``; the layouts are those of this run.

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    vpu_engine   (--release) SIGNOFF PASS vpu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vpu_cluster  SIGNOFF PASS vpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    vpu_cluster  (--release) SIGNOFF PASS vpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run's last line was ``make signoff: FAIL: check-fourstate check-lanes``. The four-state
check had started beside the levels, before the engine's netlist existed, and passed when
run again on the same build (the order is fixed in 03255ca). The lane check fails at three
lanes, the listed miss.

Stages
------

The flow's own figures at the slow corner (WNS, TNS) and the fast corner (hold), with
estimated wires up to global routing and extracted wires from 7_final, then the sign-off's.
Overflow is the global router's final count and DRC the detailed router's markers.

============ ========== ========= ======== ========== ======== ===== ==========================
Level        Stage      WNS (ps)  TNS (ps) Hold (ps)  Overflow DRC   Area
============ ========== ========= ======== ========== ======== ===== ==========================
engine       4_place    +53.8     0        n/a        n/a      n/a   5,805 um2 (54%)
engine       5_cts      +43.3     0        +8.6       n/a      n/a   5,893 um2 (55%)
engine       6_global   +14.4     0        +8.9       0        n/a
engine       7_final    +9.6      0        +13.6      0        0     5,974 um2 (55%)
engine       sign-off   +11.6     0        +13.5      0        0     4,508 um2 of cells
cluster      4_place    -104.4    -104.4   n/a        n/a      n/a   61,727 um2 (65%)
cluster      5_cts      +10.3     0        +8.9       n/a      n/a   61,233 um2 (64%)
cluster      6_global   +43.7     0        +5.1       0        n/a
cluster      7_final    +19.3     0        +9.4       0        0     61,440 um2 (64%)
cluster      sign-off   +29.0     0        +7.5       0        0     4,825 um2 of cells
============ ========== ========= ======== ========== ======== ===== ==========================

The engine's hold at 7_final and at the sign-off follows the ECO stage, which kept 10 ps of
hold in both modes (435 cells). At the top the ECO stage found nothing to repair
(``before func_setup_ps 19.25 func_hold_ps 9.45``, shift hold 9.45 ps).

Worst paths from the sign-off timing reports
--------------------------------------------

Setup at the slow corner and hold at the fast corner, three paths each::

    engine  func  setup SS    +11.6 ps  issue_valid  ->  u_issue_skid.spare_data[83]$_DFFE_PP_
    engine  func  setup SS    +13.4 ps  issue_valid  ->  u_issue_skid.spare_data[66]$_DFFE_PP_
    engine  func  setup SS    +13.8 ps  issue_valid  ->  u_issue_skid.spare_data[62]$_DFFE_PP_
    engine  func  hold  FF    +13.5 ps  u_loadstore.u_request_slice.main_data[78]$_DFFE_PP_  ->  u_loadstore.u_request_slice.main_data[37]$_DFFE_PP_
    engine  func  hold  FF    +13.7 ps  u_controller.u_result_slice.main_data[7]$_DFFE_PP_  ->  u_controller.u_result_slice.spare_data[7]$_DFFE_PP_
    engine  func  hold  FF    +14.0 ps  u_controller.u_result_slice.main_data[4]$_DFFE_PP_  ->  u_controller.u_result_slice.spare_data[3]$_DFFE_PP_
    engine  shift setup SS  +3300.6 ps  issue_valid  ->  u_issue_skid.spare_data[83]$_DFFE_PP_
    engine  shift setup SS  +3302.4 ps  issue_valid  ->  u_issue_skid.spare_data[66]$_DFFE_PP_
    engine  shift setup SS  +3302.8 ps  issue_valid  ->  u_issue_skid.spare_data[62]$_DFFE_PP_
    engine  shift hold  FF    +13.5 ps  u_loadstore.u_request_slice.main_data[78]$_DFFE_PP_  ->  u_loadstore.u_request_slice.main_data[37]$_DFFE_PP_
    engine  shift hold  FF    +13.7 ps  u_controller.u_result_slice.main_data[7]$_DFFE_PP_  ->  u_controller.u_result_slice.spare_data[7]$_DFFE_PP_
    engine  shift hold  FF    +14.0 ps  u_controller.u_result_slice.main_data[4]$_DFFE_PP_  ->  u_controller.u_result_slice.spare_data[3]$_DFFE_PP_
    top     func  setup SS    +29.0 ps  u_crossbar.g_input[4].u_slice.main_data[98]$_DFFE_PP_  ->  g_l1[12].u_bank.u_ram
    top     func  setup SS    +34.5 ps  u_crossbar.g_input[4].u_slice.main_data[94]$_DFFE_PP_  ->  g_l1[8].u_bank.u_ram
    top     func  setup SS    +36.5 ps  u_crossbar.g_input[4].u_slice.main_data[98]$_DFFE_PP_  ->  g_l1[12].u_bank.u_ram
    top     func  hold  FF     +7.5 ps  issue_instr[58]  ->  g_pin[1].u_issue_slice.spare_data[94]$_DFFE_PP_
    top     func  hold  FF     +7.5 ps  issue_tag[13]  ->  g_pin[3].u_issue_slice.spare_data[1]$_DFFE_PP_
    top     func  hold  FF     +7.7 ps  issue_rs2[119]  ->  g_pin[3].u_issue_slice.spare_data[27]$_DFFE_PP_
    top     shift setup SS   +740.1 ps  cluster_id[2]  ->  u_ring_node.state[2]$_DFFE_PP_
    top     shift setup SS   +741.5 ps  cluster_id[2]  ->  u_ring_node.state[1]$_DFFE_PP_
    top     shift setup SS   +741.7 ps  cluster_id[2]  ->  u_ring_node.state[0]$_DFFE_PP_
    top     shift hold  FF     +7.5 ps  issue_instr[58]  ->  g_pin[1].u_issue_slice.spare_data[94]$_DFFE_PP_
    top     shift hold  FF     +7.5 ps  issue_tag[13]  ->  g_pin[3].u_issue_slice.spare_data[1]$_DFFE_PP_
    top     shift hold  FF     +7.7 ps  issue_rs2[119]  ->  g_pin[3].u_issue_slice.spare_data[27]$_DFFE_PP_

The engine's setup paths start at the issue port, whose budget gives 60% of the period to the
top outside and leaves the engine 40%. Its hold paths are register-to-register hops inside the pin slices, which the ECO
stage raised from 8.9 ps. At the top the setup paths run from the crossbar's slice
for the AXI port (input 4) into the L1 banks' address inputs, and the hold paths from the
issue ports into the pin slices, where the input budget sets the arrival.

Own checks
----------

======================================= ==========================================================
Check                                   Result in the run
======================================= ==========================================================
check-scan-engine, check-scan-cluster   PASS: 20 chains (560 edges) and 14 chains (784 edges)
check-rules-engine                      PASS 4 of 4: 0 trunk faults, longest stub 0.363 um, padding
check-rules-cluster                     PASS 4 of 4: 0 trunk faults, longest stub 0.444 um
check-floorplan-engine                  PASS 11 of 11: utilization 52.5% after the scan swap
check-floorplan-cluster                 PASS 11 of 11: longest chain 352 flops
check-flat-timing                       PASS: func SS +11 / +26 ps, func FF +249 / +9 ps,
                                        shift SS +739 / +40 ps, shift FF +920 / +12 ps
                                        (setup / hold)
check-fourstate                         PASS, run again after the engine was placed (the run
                                        started it before, when the engine netlist was missing)
check-probes                            PASS
check-lanes                             FAIL at LANES = 3 (listed), pass at 2 and 4
check-targets                           PASS 16 of 16: cluster idle 5.4% (4.210 of 77.396 mW),
                                        top alone 44.9%, engines 2.5%, SLVT 0%, drop 1.78% for
                                        both levels, utilization 52.5% after the scan swap
make handoff                            built every view of both levels in the clean clone
check-abstract-tracks                   PASS: cluster M7 1357 reserved tracks open, 4074 others
                                        obstructed; M6 over the engines 1960 open
check-handoff-integration               PASS: the cluster's views load in both modes
check-rule-restrictions                 PASS 2 of 2
make pictures                           the four pictures in doc/images
======================================= ==========================================================

Not run or not judged
---------------------

- The deck samples part of each die (36 of 117 windows in the engine, 196 of 980 at the
  top), so a marker outside those windows is not seen by these runs.
- The workload at three lanes fails on the RTL (``check-lanes``); the layouts are built at
  two lanes.
- The idle figure takes combinational activity from the timer's propagation, which reads
  the four engines' workload power well above their sign-off's (see cluster-idle-power).

Release runs
------------

``signoff run signoff/vpu_engine.toml --release -j 6 --out build/signoff/vpu_engine-release``
and the same for ``vpu_cluster`` ran on the full run's build while it went on. Both passed
with nothing open (the engine's record check compared 45 of 45 figures with the ones this
run had just written). Their verdicts are in the list above. This is release 1.0.
