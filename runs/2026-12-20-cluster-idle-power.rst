Cluster idle power against the workload (cluster-idle-power)
============================================================

The idle limit now applies to the cluster, since the chip parks whole clusters, and this
run is its first measurement. ``make idle-power`` ran on commit d6b9ae2 with the scripts of
this record, in a build where make had rebuilt both layouts from that commit's sources
(the engine from its clock tree to its views, the top from its floorplan to its views). The
figures belong to those layouts, whose own sign-off has not run.

Method
------

The simulator ran the cluster's RTL testbench twice, ``+test=idle`` and ``+test=workload``,
with every signal dumped to a VCD at the bench's own time unit (1 ns / 1 ps). Each window is
the one that the bench reports in its ``FIGURE`` lines.

======== ======================== ======== ========================================
Window   Time (ns)                Cycles   Contents
======== ======================== ======== ========================================
idle     267.196 to 2,489.196     2,000    clocks running, nothing issued, no port
                                           or ring traffic
workload 3,861.281 to 23,086.025  17,304   first issue to last result of the MXFP8
                                           matrix multiply on all four engines
======== ======================== ======== ========================================

``scripts/window_activity.py`` counts the transitions and the high time of each bit in the
window and maps them onto both routed netlists by name. Registers map through synthesis's
register list (every flop holds its register on QN, so the duty is inverted), clock gates
take the wrapper's ``enable``, ``test_enable`` and ``gclk`` on ``ENA``, ``SE`` and
``GCLK``, and the macros' read data and the top's input ports take their own signals. Each
window annotates 26,594 pins and 793 ports, with u_engine0 to u_engine3 each taking its own
activity.

``scripts/idle_power.tcl`` then reads, in one OpenSTA session, the TT libraries, the top's
netlist ``build/cluster/views/vpu_cluster.v`` with the engine's
``build/engine/views/vpu_engine.v``, the top's SPEF and the engine's SPEF once for each
instance (``read_spef -path``), and the top's functional constraints with propagated
clocks. The timer propagates the activity from the annotated pins through the logic and
the clock trees. Every annotated pin is read back after ``report_power``, and the run stops
on a pin whose activity differs from its annotation.

That read-back failed on the first full run::

    FAIL idle power: g_l1[0].u_bank.u_ram/rd_out[0] carries 0.0000 transitions a cycle (unknown), not 0.005721

The propagation follows no arc from a macro's clock to its outputs, so it never reached the
macros' read data and dropped their annotation, and disabling those arcs with
``set_disable_timing`` did not change that. The session now reads the L1 and register macros
from copies of their Liberty files without the clock-to-output arcs
(``scripts/power_macro_lib.py``, written into ``build/owncheck/power_libs``), where each
output starts the propagation with its own annotation. That raised the workload figure from
75.856 to 77.139 mW and left the idle figure unchanged.

Figures
-------

All at TT, standard cells only, clock trees included::

    26594 annotated pins read back, 0 of them constant
    idle: 4.115 mW of standard cells (top 2.300, engines 1.814, clock 1.773), macros 5.156 mW left out
    workload: 77.139 mW of standard cells (top 5.210, engines 71.929, clock 9.476), macros 123.479 mW left out
    PASS idle power: cluster 4.115 of 77.139 mW (5.3%), top 2.300 of 5.210 mW, engines 1.814 of 71.929 mW

======================== ========= ============= ======== ======================
Level                    Idle (mW) Workload (mW) Ratio    Limit
======================== ========= ============= ======== ======================
cluster                  4.115     77.139        5.3%     15%
top alone                2.300     5.210         44.2%    none, recorded
four engines             1.814     71.929        2.5%     none, recorded
======================== ========= ============= ======== ======================

======================== ========= =============
Group (cluster)          Idle (mW) Workload (mW)
======================== ========= =============
clock tree cells         1.773     9.476
registers                2.305     23.286
logic                    0.036     44.377
macros, left out         5.156     123.479
======================== ========= =============

Idle, every gated clock of both levels stays closed and no register toggles, so the idle
figure is the free-running clock trees and the clock pins of the ungated registers. The
per-level figures recorded before this run are 4.8% for the engine (0.424 of 8.889 mW) and
39.2% for the top (2.147 of 5.482 mW), both from check-targets (4ddcd34, 678f4ad). The top's
39.2% stays its recorded figure. Its power to recover is unchanged: the pin slices and port
registers on the ungated clock (1.26 mW in that run) and the top's clock tree with all 19
gates closed (0.87 mW).

``check_targets.py`` on this build judges the cluster row and records the other two (source
column left out)::

    idle standard-cell power, cluster       at most 15% of the workload's  5.3% (4.115 of 77.139 mW)   PASS
    idle standard-cell power, top alone     none                           44.2% (2.300 of 5.210 mW)   recorded
    idle standard-cell power, four engines  none                           2.5% (1.814 of 71.929 mW)   recorded

Estimates and open points
-------------------------

- The logic's activity is the timer's probabilistic propagation (inputs taken as
  independent, no glitches), so both figures are estimates. In the engines' arithmetic it
  gives 71.9 mW for four engines under the workload, against 8.889 mW for one engine in the
  sign-off's own power check (4ddcd34). An overestimated workload lowers the ratio. With
  this run's idle figure against the recorded workload figures (4 x 8.889 + 5.482 =
  41.038 mW), the cluster's ratio would be 10.0%, which is also under the limit.
- 1,660 register and macro bits in the idle window and 1,622 in the workload window are
  unknown at its start (data registers without reset that the run never wrote). They are
  counted as constant 0.
- The macros' read data has no driving arc in the copied Liberty files, so the cells that it
  drives see ideal input transitions.
- 58 drivers have no parasitics. Whether they drive loads was not checked.
- Only TT was run. Leakage is counted at TT in both windows.
- A gate-level simulation of the whole cluster, which would replace the propagated activity,
  was not tried.
- The seven check-targets rows read from sign-off reports fail in this build, which holds
  no sign-off run (drops, sustained workload and the three latencies).
- The analysis script has no committed bad case of its own. Its read-back stop is the one
  seen to fire, on the run above.
