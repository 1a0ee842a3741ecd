Engine idle power against the workload
======================================

The routed engine (``build/engine/final.def``, trunk-layer run) was given the sign-off's
power check twice: once on the testbench's workload run (``+test=workload``, as
``designs/vpu_engine.json`` states) and once on its idle run (``+test=idle``, clocks running
and nothing issued for 2,000 cycles), from a copy of the design description that differs
only in that argument. Both are at TT, mode func, 1.111 ns, with extracted parasitics and the
activity of engine 0 on the final netlist.

================= ============ ============ ============ ============ ============
Run               Clock (mW)   Registers    Logic        Cells (mW)   Macros (mW)
================= ============ ============ ============ ============ ============
workload          1.653        3.626        3.717        8.996        31.210
idle              0.339        0.534        0.011        0.884        11.939
================= ============ ============ ============ ============ ============

The standard cells' idle power is 9.8% of their power under the workload, against the
limit of 15%. The root gate is closed while the engine is idle, so only the free-running
part (the skid buffer, the idle detection, the reset stage and the tree above the root gate)
toggles. The macros' power is left out of the ratio, since the limit names standard cells.

The idle figure covers the whole simulated run, 2,654 ns, of which the reset at the start,
the 100 cycles before the idle window and the ring access at the end are not idle, so it is
an upper bound. Leakage is counted in both runs at TT only. The macros have a typical view
and a stated 1.5 mW each, so their figures are estimates.
