Release 1.2: both levels from the sources, with spare cells (release-1.2)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit 5a8c4d1 with an empty ``build/``, from 05:07 to 07:28 UTC. It built both levels from
release 1.2's sources to GDS, ran ``signoff run`` on ``signoff/vpu_engine.toml`` and
``signoff/vpu_cluster.toml``, every own check, the hand-off views with the spare lists and
the pictures. The release runs (``signoff run --release``) ran on the same build, each with
an ``--out`` folder of its own. Against run release-1.2-first, the top's routed-database ECO
stage repaired the slew of the scan enable and test mode trees (three buffers, nine nets
rerouted), and nothing else changed.

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    vpu_cluster  SIGNOFF PASS vpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release      SIGNOFF PASS vpu_engine: 29 passed; record 47 of 47
                 SIGNOFF PASS vpu_cluster: 30 passed; levels PASS, record 48 of 48

    make signoff: FAIL: check-rules-cluster check-fourstate

Two own steps failed:

- ``check-rules-cluster``: the trunk joint of 0.547 um below the clock layers that
  ``signoff/pending`` lists (release-1.2-first has its cause), the same in this run.
- ``check-fourstate``: it started beside the engine's flow, with the RTL benches, and found
  no placed engine netlist yet ("no netlist build/engine/4_place.v"). Its eight RTL
  scenarios passed. Run again on the same build after the engine was built, it passed
  (``four-state check: PASS``, both engine netlist scenarios included). ``make signoff`` now
  runs it in order after the engine (69d43ee).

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
top     func   SS     +29.0 / +26.7    +38.1 / +28.6
top     func   TT     +171.3 / +17.5   +175.2 / +18.6
top     func   FF     +239.0 / +7.5    +247.0 / +9.2
top     shift  SS     +740.1 / +26.7   +729.1 / +28.6
top     shift  TT     +858.4 / +17.5   +849.8 / +18.6
top     shift  FF     +921.6 / +7.5    +914.8 / +9.2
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
top cells placed (sign-off)           35,626             43,235
top hold buffers                      3,278              2,680
top utilization                       64.6%              64.6% without spares, 64.7% with
top spare groups, cells, area         none               46, 598, 65.06 um2 (1.21%)
top flops in chains, longest          4,729, 352         4,775, 355
drop, engine / top                    0.67% / 1.10%      0.66% / 1.10%
cluster idle (check-targets)          5.4%               6.2%
flat timing, func SS setup / hold     +11 / +26 ps       +18 / +28 ps
===================================== ================== ==================

The top holds 7,069 more rebuffer cells from setup repair (14,225 against 7,156) and 598
fewer hold buffers. Its own logic is the same 4,763 cells, so the spares' fixed groups, which
the placer works around, are the likely cause of the setup repair's extra buffering; it was
not traced further. Each spare group's distance figures and the area are those of
``make check-spares-engine`` and ``check-spares-cluster`` on the routed DEF: the farthest
placed cell lies 13.38 um from a group centre in the engine and 34.34 um at the top.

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
    top func setup SS +38.1 axi_wvalid -> u_axi_port.u_w_slice.spare_data[74]$_DFFE_PP_
    top func setup SS +39.9 axi_wvalid -> u_axi_port.u_w_slice.spare_data[59]$_DFFE_PP_
    top func setup SS +40.0 axi_arvalid -> u_axi_port.u_ar_slice.main_data[27]$_DFFE_PP_
    top func hold FF +9.2 u_ring_regs.scratch[13]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[11]$_SDFFE_PP0P_
    top func hold FF +9.9 u_ring_regs.scratch[8]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[8]$_SDFFE_PP0P_
    top func hold FF +10.0 spare_g19_flop_0 -> g_pin[2].u_issue_slice.spare_data[28]$_DFFE_PP_
    top shift setup SS +729.1 cluster_id[2] -> u_ring_node.ring_out_data[22]$_DFF_P_
    top shift setup SS +729.8 cluster_id[2] -> u_ring_node.ring_out_data[18]$_DFF_P_
    top shift setup SS +730.2 cluster_id[2] -> u_ring_node.ring_out_data[12]$_DFF_P_
    top shift hold FF +9.2 u_ring_regs.scratch[13]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[11]$_SDFFE_PP0P_
    top shift hold FF +9.9 u_ring_regs.scratch[8]$_SDFFE_PP0P_ -> u_ring_regs.g_counter[1].dotp_count[8]$_SDFFE_PP0P_
    top shift hold FF +10.0 spare_g19_flop_0 -> g_pin[2].u_issue_slice.spare_data[28]$_DFFE_PP_

Release 1.1 (release-1.1-clean):

::

    engine func setup SS +11.6 issue_valid -> u_issue_skid.spare_data[83]$_DFFE_PP_
    engine func setup SS +13.4 issue_valid -> u_issue_skid.spare_data[66]$_DFFE_PP_
    engine func setup SS +13.8 issue_valid -> u_issue_skid.spare_data[62]$_DFFE_PP_
    engine func hold FF +13.5 u_loadstore.u_request_slice.main_data[78]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[37]$_DFFE_PP_
    engine func hold FF +13.7 u_controller.u_result_slice.main_data[7]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[7]$_DFFE_PP_
    engine func hold FF +14.0 u_controller.u_result_slice.main_data[4]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[3]$_DFFE_PP_
    engine shift setup SS +3300.6 issue_valid -> u_issue_skid.spare_data[83]$_DFFE_PP_
    engine shift setup SS +3302.4 issue_valid -> u_issue_skid.spare_data[66]$_DFFE_PP_
    engine shift setup SS +3302.8 issue_valid -> u_issue_skid.spare_data[62]$_DFFE_PP_
    engine shift hold FF +13.5 u_loadstore.u_request_slice.main_data[78]$_DFFE_PP_ -> u_loadstore.u_request_slice.main_data[37]$_DFFE_PP_
    engine shift hold FF +13.7 u_controller.u_result_slice.main_data[7]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[7]$_DFFE_PP_
    engine shift hold FF +14.0 u_controller.u_result_slice.main_data[4]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[3]$_DFFE_PP_
    top func setup SS +29.0 u_crossbar.g_input[4].u_slice.main_data[98]$_DFFE_PP_ -> g_l1[12].u_bank.u_ram
    top func setup SS +34.5 u_crossbar.g_input[4].u_slice.main_data[94]$_DFFE_PP_ -> g_l1[8].u_bank.u_ram
    top func setup SS +36.5 u_crossbar.g_input[4].u_slice.main_data[98]$_DFFE_PP_ -> g_l1[12].u_bank.u_ram
    top func hold FF +7.5 issue_instr[58] -> g_pin[1].u_issue_slice.spare_data[94]$_DFFE_PP_
    top func hold FF +7.5 issue_tag[13] -> g_pin[3].u_issue_slice.spare_data[1]$_DFFE_PP_
    top func hold FF +7.7 issue_rs2[119] -> g_pin[3].u_issue_slice.spare_data[27]$_DFFE_PP_
    top shift setup SS +740.1 cluster_id[2] -> u_ring_node.state[2]$_DFFE_PP_
    top shift setup SS +741.5 cluster_id[2] -> u_ring_node.state[1]$_DFFE_PP_
    top shift setup SS +741.7 cluster_id[2] -> u_ring_node.state[0]$_DFFE_PP_
    top shift hold FF +7.5 issue_instr[58] -> g_pin[1].u_issue_slice.spare_data[94]$_DFFE_PP_
    top shift hold FF +7.5 issue_tag[13] -> g_pin[3].u_issue_slice.spare_data[1]$_DFFE_PP_
    top shift hold FF +7.7 issue_rs2[119] -> g_pin[3].u_issue_slice.spare_data[27]$_DFFE_PP_

Other figures
-------------

check-targets passed 16 of 16: SLVT 0% of 32,528 and 43,235 cells; cluster idle 6.2% (4.833 of
78.319 mW; top alone 45.9%, four engines 3.0%); drop 0.66% in the engine, 1.10% at the top,
1.77% for both; workload 94.68%. Flat timing: func SS +18 / +28 ps, func FF +245 / +9, shift
SS +726 / +33, shift FF +913 / +10. Every other own step passed: scan shift through every
chain of both levels, the engine's yield rules, both floorplan and spare checks, the rule
restrictions, the hand-off with its spare lists (checksums in ``runs/release-1.2.sha256``),
the abstracts' reserved tracks, the integration session, the engine abstract against
release 1.1's and the self-tests of the spare and abstract checks. The pictures in
``doc/images`` come from this run.
