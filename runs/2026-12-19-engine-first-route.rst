First route of the engine to GDS
================================

The placed engine (``build/engine/4_place.odb``, 28,483 synthesized cells, 4,794 scan
flops, worst slack +21.7 ps with ideal clocks) was taken through the clock tree, routing and
finish with ``flow/engine/cts.tcl``, ``route.tcl`` and ``finish.tcl``, and the GDS was
merged with KLayout. Every stage ran with the slow (SS) and fast (FF) libraries loaded, the
register macros' typical view standing for both. The whole flow took 83 s on 8 threads.

The tree has 238 buffers in 8 levels under the root gate and the four unit gates, built
without a non-default rule of its own. The yield rules, applied again after the tree, gave
the spacing rule to 91 trunk nets. The tree builder reported 320 to 328 ps of insertion
delay and 7.6 ps of skew of its own at the slow corner. Global routing on M2-M6 began with
11,683 tracks of overflow and ended with none after four rounds, the busiest layer being M3
at 26.8%. Detailed routing ended with no violation after six iterations.

============== ========= ======= =========== =========== ========== =========== ==========
Stage          WNS (ps)  TNS     Hold slow   Hold fast   Overflow   DRC         Area (um2)
============== ========= ======= =========== =========== ========== =========== ==========
4_place        +21.7     0       not timed   not timed   not run    not run     5,790
5_cts          +38.8     0       +20.2       +6.9        not run    not run     5,895
6_global       +29.0     0       +23.1       +9.6        0          not run     5,895
7_final        +36.2     0       +18.4       +8.5        0          0           5,929
sign-off       +42.6     0       +16.0       +7.9        0          0           4,463     
============== ========= ======= =========== =========== ========== =========== ==========

Stage figures are the flow's own (estimated wires up to global routing, extracted wires at
7_final), in the functional mode. Area is that of the cells and macros, at 55% of the core.
The sign-off row is ``signoff run signoff/vpu_engine.toml`` on ``build/engine/final.def``
and ``final.gds``; its area is the standard cells alone.

The sign-off run passed every layout, deck and timing check in both modes at the three
corners: routing with no violation, LVS, DRC (no marker beyond the stock ones), IR drop of
0.66% against 1%, port skew at most 6.8 ps, clock slew 41 ps at TT against 60. It failed on
one item of the layout's own::

    fail port_buffers 82 ports meet logic with no buffer or pad between: issue_instr[0],
         issue_instr[10], issue_instr[11], issue_instr[12], issue_instr[13] and 77 more

The 82 are 74 inputs that reach logic directly (issue, ``rst_n``) and the eight
``scan_out`` ports driven by the last flop of their chain, whose output the design also
reads. Placement buffers no port, and the later repairs had buffered only those whose wires
were long. The fix is in the next run: a buffer of its own at every port that meets logic.

Hold took 1,134 buffers in all, 727 after the tree and 407 at global routing, of which 403
end at a scan input of a flop, 191 at a data input and 82 at the register macros' inputs.
At global routing the repair found two failing ends and padded 694 that met hold narrowly.

Not checked in this run: the gate-level simulation and the RTL comparison, which failed on
the testbench and on RTL files missing from the design description, both with the
synthesized netlist too; coverage and mutants, which belong to the testbench.
