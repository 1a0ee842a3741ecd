Release 1.3: where the top's rebuffer cells came from (trace runs)
==================================================================

Release 1.2's top held 43,289 placed cells against release 1.1's 35,626, and 14,180
``rebuffer`` cells against 7,156, from the same RTL. These runs looked for the input that
made the difference. Each changed one input of the top's layout and was judged at placement
and after the clock stage by the top's cells, rebuffer cells, standard-cell area, worst and
total setup slack and, at global route, overflow. All ran with 8 threads, so each repeats
exactly. The layouts were built in scratch folders on this machine. Their databases were not
kept, and the figures below are those of the stage logs (``4_place.log``, ``5_cts.log``,
``6_route.log``) read at the time. The choices made from them are described in
``doc/timing_closure.rst``.

Runs
----

trace-1.0
    Release 1.0's sources (bf6e7c3), built again to the clock stage. The timing-driven
    placement's first repair added 1,158.9 um2 (+32.11%) and the placement ended with
    14,313 rebuffer cells, 38,689 cells in all, 5,112.59 um2 of standard cells. At the clock
    stage, setup repair sized cells first. After sizing, two ends still missed (later four,
    TNS -19.4 ps), so the repair went on to its buffering step, which took 8,190 buffers out
    and put 667 in. That left 7,159 rebuffer cells; release 1.0's layout had 7,156.

trace-1.2
    Release 1.2's sources (3a3997b). The first repair added 1,175.4 um2 (+32.59%), and the
    placement ended with 14,236 rebuffer cells, 39,311 cells and 5,182.36 um2, at a worst
    setup slack of -0.336 ns and TNS of -8.115 ns under the ideal clock. At the clock stage,
    sizing alone met every end (worst slack from -387.9 to +32.5 ps), so the buffering step
    did not run and no buffer came out. The routed top kept 14,180.

trace-views
    Release 1.0's top with release 1.2's engine views, to the clock stage. The buffering step
    ran and left 7,144 rebuffer cells. The engine's views are not the cause.

trace-spares
    Release 1.2's top without the spare groups. The placement added +32.58% at its first
    repair and kept 14,314 rebuffer cells, as with them. At the clock stage the buffering
    step ran and took 8,557 out. The spare groups do not add repeaters, but they moved the
    placement enough that sizing alone met every end at the clock stage.

trace-overflow
    Release 1.2's top, keeping the placement's repairs only below an overflow of 0.2. The
    first repair was made at 0.197 and still added +32.24%, with 12,552 rebuffer cells at
    placement. The overflow at which the repair is made is not the cause. The clock stage's
    buffering step then ran, and the routed top held 5,831 rebuffer cells and 3,213 hold
    buffers.

trace-no-keep
    Release 1.2's top, keeping none of the placement's repairs
    (``-keep_resize_below_overflow 0``). The placement kept no rebuffer cell. The clock
    stage's repair put 324 in, and the routed top held 323 rebuffer cells, 3,422 hold
    buffers and 4,651.57 um2 of standard cells, at a flow slack of +4.2 ps.

trace-hold
    trace-no-keep, with hold repair mending only ends under its margin. The routed top held
    31,102 cells, 4,505.79 um2, 461 rebuffer cells and 770 hold buffers, at a flow slack of
    +47.9 ps (SS setup) and +2.7 ps (FF hold), with no global-route overflow and 592,213 um
    of wire. Its cluster idle ratio was 6.1% (4.764 of 77.940 mW), and the top drew
    2.621 mW idle and 5.446 mW on the workload. A partial sign-off run (slack, electrical,
    placement and size) then failed one hold end in shift mode at the slow corner by
    2.2 ps (``scan_in[86]`` to ``g_pin[2].u_result_slice.main_data[29]``, SI pin), and flat
    timing failed hold in func mode by 5 ps at SS and 1.5 ps at FF, on paths from input
    ports into the issue and AXI slices. The flow had repaired these ends to its 5 ps margin
    at global route, and the sign-off extraction read them lower.

trace-eco-10
    trace-hold with the ECO stage repairing the top's hold to 10 ps, built from the sources of
    commit 4cb5e26 on 7b6e77a. The hooks' hold option did not reach the repairs, because the
    hooks are read inside a procedure and the setting stayed local (mended in 49e4ddb). The
    top therefore held 323 rebuffer and 3,422 hold buffers, as in trace-no-keep.

trace-eco-10b
    The same with the hold option set globally (49e4ddb): 461 rebuffer cells, 806 hold
    buffers (36 from the ECO), flow slack +47.9 ps (SS setup) and +10.1 ps (FF hold). The
    partial sign-off run (slack, electrical, clocks, placement, size) passed, but flat
    timing still failed hold in func mode: -4.6 ps at SS and -1.5 ps at FF, 8 ends under zero
    and 114 under 5 ps at FF, all from input ports into the issue and AXI slices. The port
    budgets count from the register nearest the mean clock arrival: 402.9 ps at SS with the
    engines' views, 386.9 ps flat, where the engines' flops weigh in.

trace-port-15
    trace-eco-10b with 15 ps more hold uncertainty at the 2,026 registers that capture
    input ports, in the clock, route and ECO stages: 0 rebuffer cells but 2,973 hold
    buffers (1,242 from the ECO), more than release 1.2's, at a flow slack of +13.6 ps (SS
    setup).

trace-port-8
    trace-eco-10b with 8 ps more hold uncertainty at those registers in the ECO stage alone
    (e621192): 461 rebuffer cells and 1,179 hold buffers (409 from the ECO), flow slack
    +7.4 ps (SS setup) and +10.1 ps (FF hold). The partial sign-off run passed slack,
    electrical, clocks, placement and size, at +12.7 ps setup and +5.1 ps hold and
    4,529.6 um2 of standard cells. Flat timing passed, with hold at +4 and +5 ps (func SS and
    FF) and +14 and +6 ps (shift SS and FF). The cluster idle ratio was 6.1% (4.764 of
    77.950 mW), and the top drew 2.621 mW idle and 5.456 mW on the workload. These are the
    sources of release 1.3.

Which input made the rise
-------------------------

No single input of the top changed between release 1.0 and 1.2 in a way that grew the first
repair. It added about 32% at its first repair in both. The rise came from a threshold one
stage later. The clock stage's setup repair removes the placement's buffers only when
sizing leaves an end unmet. Release 1.0's layout left two ends, so 8,190 of its buffers came
out, and release 1.2's left none, so its buffers stayed. The spare groups tipped that
balance, but the buffers themselves came from the placement's repairs under an ideal clock.
Kept or not, they were never buffers for the clock that the tree builds.

Rebuffer cells of the routed tops by the nets they drive, release 1.1 against 1.2, as
classified at the time (the release run record classifies 1.2 and 1.3 again with
``make report-buffers``):

======================= ======== ========
Class                   1.1      1.2
======================= ======== ========
crossbar to banks       2,990    4,205
banks to crossbar       256      2,071
port strip              933      2,351
engine L1               927      1,676
scan                    667      1,329
AXI                     603      684
crossbar other          551      1,331
ring                    196      198
other                   33       335
======================= ======== ========

The limits did not cause the repairs. The constraints set no slew, capacitance or fanout
limit. The kit's cells allow 320 ps of transition, and the engine's Liberty views allow
320 ps at their pins and 92.16 or 46.08 fF at their outputs, no stricter than the cells'.
The limit repairs name their cells ``load_slew``, ``max_length`` and ``wire``. Every
``rebuffer`` cell comes from setup repair.

Hold buffers of release 1.2
---------------------------

Of the 2,768 hold buffers, 923 came from the clock stage, 888 of them for 800 ends under the
5 ps margin. 1,809 came from the functional repair on the global routes, which found no end
under its margin and padded 1,632 ends that met it but lay close to it (``tools/README.rst``,
Hooks). The shift mode's repair on the global routes added 36. By the register that they
delay, 1,379 sat on paths into the issue and result slices and 753 on paths into the AXI
slices. Sampled paths of both classes started at input ports, whose budgets count from the
mean clock arrival at the registers. The slices were clocked 22 to 37 ps after the register
that stands for the mean, at the fast corner, within the sign-off's bound for port
registers. The padded paths kept 26 to 52 ps of hold slack.
