Timing closure of the top
=========================

This note covers two choices in the top's back end: which stage's repairs buffer for
timing, and how the hold repairs pad their ends. Both came from tracing why release 1.2's
top held twice as many repeaters as release 1.1's with the same RTL. The figures of each
run are in ``runs/2026-12-21-release-1.3-trace.rst`` and the release's run record.

Repairs at placement
--------------------

The top is placed with ``global_placement -timing_driven`` (``flow/cluster/place.tcl``).
Timing-driven placement times the design under an ideal clock at two points of its
spreading and repairs it there, with buffers and new sizes, to weight the nets by slack.
Release 1.2 kept these repairs. The first one, at an overflow of 0.33, added 1,175 um2
(+32.6%) of area, and the placement ended with 14,236 ``rebuffer`` cells, the buffers of
setup repair. The later stages added none.

Release 1.1 was a functional ECO on release 1.0's layout, and that layout held 7,156 such
cells. The first repair, however, was not smaller there. Built again from 1.0's sources
(commit bf6e7c3, the same thread count), the top's placement added +32.1% at its first
repair and kept 14,313 rebuffer cells. The difference arose one stage later. The clock
stage's setup repair (``repair_timing -setup`` behind the built tree) sizes cells first and
buffers only if ends still miss. On the 1.0 layout two ends missed by 19 ps in all after
sizing, so the repair went on to its buffering step. That step took 8,190 buffers out and
put 667 in, leaving 7,159. On the 1.2 layout, sizing alone met every end, so no buffer came
out.

Trace runs then changed one input at a time:

- The engine's timing views: 1.0's top with 1.2's engine views at the clock stage still ran
  the buffering step and kept 7,144.
- The spare groups: 1.2's top without them kept 14,314 at placement, as in 1.2, and its clock
  stage ran the buffering step and took 8,557 out.

The spare groups therefore moved the placement enough that sizing alone closed the clock
stage. They did not add repeaters of their own. Which way a layout went depended on whether
a few ends still missed after sizing. Either way, the repairs kept from placement were
buffers for a clock that the tree then replaced.

By the nets that they drive, the 14,180 rebuffer cells of the routed 1.2 top grew most on
the L1 banks' paths against release 1.1:

- crossbar to banks: 4,205 against 2,990;
- banks to crossbar: 2,071 against 256;
- the issue and result ports and their strip: 2,351 against 933.

The engines' L1 ports went from 927 to 1,676, and scan enable and the chains from 667 to
1,329. At placement, under the ideal clock, the paths into the banks missed by up to
0.34 ns. Behind the tree, before any repair, the top's worst path missed by 0.12 ns.

The repairs did not come from the limits. They are setup repair's buffers: the limit
repairs name theirs ``load_slew``, ``max_length`` and ``wire``. The constraints set no slew,
capacitance or fanout limit. The kit's cells allow 320 ps of slew, and the engine's
Liberty views allow 320 ps at their pins and 46 or 92 fF at their outputs, the same limits
as the cells'.

The placement therefore keeps none of its repairs (``-keep_resize_below_overflow 0``). Its
timing-driven weighting still uses them, but the netlist is left as it was. The repairs
behind the tree then buffer for the clock that is built. Kept only from the second repair,
at an overflow of 0.2, the first repair came out as large (+32.2%), so the overflow at which
it is made is not the cause.

Hold padding
------------

Release 1.2's 2,768 hold buffers at the top came from these repairs:

- the clock stage: 923, 888 of them for 800 ends under the 5 ps margin;
- the functional repair on the global routes: 1,809;
- the shift mode's repair on the global routes: 36.

The repair on the global routes found no end under its margin. It padded 1,632 ends that
met 5 ps but lay close to it, a default of the layout tool that ``tools/README.rst`` (Hooks)
describes. The constraints' 5% derates already hold the variation, and sign-off times no
coupling, just as the layout hooks already turn off the tool's repairs against crosstalk.

By the registers that they delay, 2,132 of the 2,768 sat on paths into the port slices:

- the issue and result slices of the port strip: 1,379;
- the AXI slices: 753.

Every sampled path of these classes but one started at an input port. The port budgets
count from the mean clock arrival at the registers, with a minimum input delay of 0. On the
sampled paths the slices were clocked 22 to 37 ps after the register that stands for the
mean, at the fast corner, which is the source of their hold need. That skew lies within the
sign-off's bound at port registers. The padded paths kept 26 to 52 ps of hold slack where a
few ps had been missing.

The top's hold repairs now mend only the ends under their margin (``hold_repair_options`` in
``tools/cluster_hooks.tcl``, used by ``repair_hold`` in ``flow/cluster/backend.tcl`` and by
the ECO stage). The margins are 5 ps after the clock tree and on the global routes. On the
routed database the ECO stage repairs to 10 ps (``cluster_eco_margins`` in the
``Makefile``), because the sign-off read one scan-input path 2.2 ps under zero where the
flow's extraction left 5 ps.

Flat timing then missed hold on input ports by up to 4.6 ps (func, SS), on 8 ends at FF and
about 115 ends under 5 ps, all of them input ports into the issue and AXI slices. The reason
is the reference of the port budgets. The constraints count them from the register nearest
the mean clock arrival. Read with the engines' views, that mean is the top's own registers'
(402.9 ps at SS); read flat, the engines' 19,000 flops weigh in and it falls 16 ps earlier
(386.9 ps). The ECO stage therefore times hold at the 2,026 registers that capture input
ports with 8 ps more than the constraints' 8 ps of uncertainty
(``time_port_registers_for_flat_hold`` in ``flow/cluster/backend.tcl``). In the trial it
added 409 cells and flat hold read +4 ps (SS) and +5 ps (FF) in func mode. Given to the clock
and route stages at 15 ps instead, the same margin put 2,973 hold buffers into the top,
more than release 1.2's, so it stays on the routed database.

The cause of these hold needs lies in the clock tree. At SS the top's registers are clocked
between 387 and 472 ps, 431 ps on average, and its port registers 429 ps on average, while
the engines' flops sit near 387 ps, 168 ps at their clock pins plus their own insertion delay.
A top tree balanced to the engines' flops would need no port-register margin and fewer hold
buffers. This release does not rebuild the tree, and the skew stays within the sign-off's
bound at port registers.
