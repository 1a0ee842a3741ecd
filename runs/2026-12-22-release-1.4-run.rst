Release 1.4: the store fence and the three-lane BF16 beats (release-1.4)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` ran on a clean clone of
commit 22e562f with an empty ``build/``, from 23:36 UTC on 21 December to 00:49 UTC on 22
December. The specification's lock was in place beside the clone before the run started, so
both levels' sign-off compared it. The run built both levels from release 1.4's sources to
GDS, ran ``signoff run`` on both levels, every own check, the hand-off views with the spare
lists and the pictures. The release runs (``signoff run --release``) ran on the same build,
each with an ``--out`` folder of its own: the engine's from 23:52 to 00:09, once its
sign-off had ended, and the top's from 00:25 to 01:08, beside the run's last own checks and
a rehearsal of the test command.

Release 1.4 mends two defects of the engine partition that testing it at its own ports
found, and lays both levels out again from the mended RTL (b71a5c5). The layout stages of
both levels are release 1.3's, with two changes to the top's (50fcbbb) that the first layout
of the mended RTL called for (Trial run, below).

Defects and mends
-----------------

Store fence (review row R22). The load-store unit counted the writes owed to the L1 (taken
into its request slice, less ``l1_write_done`` pulses) in 3 bits. The engine's ports set no
bound on the write-done delay, so with 8 or more writes owed the count wrapped to zero: a
result left the fence with pulses still owed, ``status_idle`` rose, and the unit's clock gate
could close before the last pulses came, which left the count wrong and held every later
result. Inside the cluster the crossbar owes at most 5 writes per engine, which the cluster's
bench could not exceed. The count is now 4 bits, and a store takes no new request into the
slice while 15 writes are owed.

BF16 beats at three lanes (review row R23). The arithmetic unit's accumulator spacing check
marked 32-bit quarters of a row. A quarter holds two BF16 accumulators, and with three lanes
a beat boundary splits one (elements 2 and 3), so a beat looked as if it overlapped the beat
ahead and waited for its write-back. With an odd ``LANES`` the marks are now the eight halves
of a row. With two and four lanes every beat starts on an even element, and the check is
unchanged.

A reading of every other count of outstanding transfers in the RTL found none that relies on
the far side of a partition's port. The AXI port's count of L1 writes owed (3 bits) is bounded
by the crossbar inside the same level, which owes at most two; its comment now says so, and
its logic is unchanged.

Tests, before and after
-----------------------

``make check-engine-benches`` runs the engine alone against an L1 model (``tests/engine``).
Its self-test restores the release 1.3 RTL of each unit from a patch, and a third patch holds
``writes_full`` at 0, the one mutant of the top's sign-off run that survived in the new logic
(the cluster's crossbar never lets 15 writes be owed).

=========================================== ============================ ============================
Case                                        1.3 RTL (patched copies)     1.4 RTL
=========================================== ============================ ============================
fence, delay 8: store, then ``csrr vl``     result after 2 of 8 pulses   result after the 8th pulse
fence, delay 8: the two stopping sequences  time out, result never comes pass
fence, delay 20                             result after 0 of 8 pulses,  pass (random stream of 80
                                            random stream stops          instructions included)
fence, delay 20, ``writes_full`` held at 0  result after 0 of 16 pulses  (mutant only)
beats, 12 z = 1 ``vmxdotp.wf``, vl = 9      36 cycles                    36 cycles
beats, 12 z = 0                             96 cycles                    36 cycles
beats, chain of 12 into one register        135 cycles, beats up to 12   36 cycles, every beat 3
                                            apart                        after its predecessor
=========================================== ============================ ============================

The fence bench passes at two and four lanes with delays of 1, 8 and 20 cycles, and the beat
bench at three lanes. Both run in ``make signoff`` and in ``scripts/ci.sh``, and their
self-test catches each patch with its own message.

``make equiv-arith-lanes`` proves the arithmetic unit of release 1.3, synthesized, equal to the
1.4 RTL at two and four lanes (eqcheck's verdict EQUIVALENT with free registers, 7 s and 11 s
on 8 threads), and its self-test finds the difference on a reference whose quarter index is
read one bit too low. Synthesized with the same script, the unit's netlists of 1.3 and 1.4 are
also equal byte for byte at two and at four lanes.

``make check-lanes`` gives the cycle counts of release 1.3 at every lane count (17,304 at two
lanes, 13,479 at three, 9,578 at four, 7.57, 9.72 and 13.68 products per engine and cycle):
the workload accumulates in FP32, which the mend does not touch.

Trial run
---------

The mended RTL was first laid out with release 1.3's flow as trial-1.4 on b71a5c5 (named dev
in the message of 50fcbbb). The engine passed its sign-off but for its record (the new wire
length). The top's sign-off failed electrical, and levels, which follows the engine's report,
and the top's yield-rule check failed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL clock_layers: ... 1 faults {clknet_6_7__f_clk 0.256 um away from its pins}

The placement's repair had put a buffer on ``rst_n``, so the clock stage's port buffering
passed that port by, and the stage's setup repair then removed the buffer, leaving the reset
synchronizer's first stage on the port. The stage's own report already listed
``unbuffered_ports 1 rst_n``. A buffer found at a port is now kept from the repairs as that
port's buffer. The router had also joined two M6 runs of one trunk net by a 0.256 um jog on M5
beside a leaf buffer's pin. Routed again alone and held to M6-M7, on that run's database, the
net came out without the jog. The top's route stage now lists trunk nets with wire below the
clock layers away from their pins after detailed routing, routes those again, and stops if
one remains. On the trial's ``6_route`` it listed ``clknet_6_7__f_clk`` and
``clknet_leaf_30_clk``; on this run's it listed none, so the second routing did not run.
With both changes the top laid out again at +20.4 ps of setup in the flow's own timing, against
+0.5 ps in the trial, and its GDS equals this run's.

Verdicts
--------

::

    vpu_engine   SIGNOFF PASS vpu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    vpu_cluster  SIGNOFF PASS vpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release      SIGNOFF PASS vpu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 47 of 47, lock 3 of 3)
                 SIGNOFF PASS vpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults (levels 1 of 1, goals 3 of 3, record 48 of 48, lock 3 of 3)

    make signoff: PASS

Both levels compared the lock (lock 3 of 3 each). The top's goals passed 3 of 3, with
``cell_area_um2`` at 4,526.2 um2 against at most 4,890.

Every own step passed: scan shift at both levels, the yield rules at both levels, both
floorplan and spare checks, the four-state check, flat timing, check-targets (21 of 21), the
rule restrictions, the hand-off with its spare lists, the abstracts' reserved tracks, the
integration session, the engine abstract against release 1.1's, the self-tests of the spare
and abstract checks, the probes, the lane counts, the engine benches, the arithmetic unit's
equivalence and the self-tests of the RTL benches.

Release 1.3 against 1.4
-----------------------

Worst slack, setup / hold in ps, from the sign-off runs (release-1.3 and this run;
``make report-run-figures``):

======= ====== ====== ================ ================
Level   Mode   Corner 1.3 setup / hold 1.4 setup / hold
======= ====== ====== ================ ================
engine  func   SS     +18.1 / +34.8    +16.1 / +37.7
engine  func   TT     +145.1 / +23.1   +148.9 / +23.6
engine  func   FF     +211.1 / +13.0   +213.7 / +13.9
engine  shift  SS     +3307.1 / +34.8  +3314.6 / +37.7
engine  shift  TT     +3434.1 / +23.1  +3437.9 / +23.6
engine  shift  FF     +3500.1 / +13.0  +3502.6 / +13.9
top     func   SS     +12.7 / +12.2    +22.2 / +24.4
top     func   TT     +160.8 / +12.4   +163.8 / +14.3
top     func   FF     +238.2 / +5.1    +235.5 / +7.4
top     shift  SS     +609.6 / +12.2   +595.2 / +24.4
top     shift  TT     +778.2 / +12.4   +763.8 / +14.3
top     shift  FF     +871.8 / +5.1    +856.6 / +7.4
======= ====== ====== ================ ================

===================================== ======================== ========================
Figure                                Release 1.3              Release 1.4
===================================== ======================== ========================
engine cells, synthesized             29,004                   28,637
engine cells placed (check-targets)   32,528                   32,120
engine standard-cell area (sign-off)  4,568.8 um2              4,537.0 um2
engine wire length (sign-off)         203,546 um               208,839 um
engine power (sign-off, TT, workload) 40.2 mW                  40.3 mW
top cells placed (check-targets)      31,511                   31,698
top rebuffer cells                    461                      335
top hold buffers                      1,179                    1,199
top standard-cell area (sign-off)     4,529.6 um2              4,526.2 um2
top wire length (sign-off)            592,826 um               591,163 um
spare reach, engine / top             13.38 / 34.13 um         13.38 / 34.35 um
drop, engine / top / both             0.66% / 1.11% / 1.77%    0.67% / 1.11% / 1.77%
cluster idle (check-targets)          6.11% (4.764 of          6.16% (4.876 of
                                      77.950 mW)               79.173 mW)
top, idle / workload                  2.621 / 5.456 mW         2.673 / 5.437 mW
cluster power (sign-off, TT,          129.5 mW                 129.5 mW
workload)
mutants, top (all / control)          28 of 30 / 17 of 20      28 of 30 / 16 of 20
flat timing, func SS setup / hold     +18 / +4 ps              +9 / +30 ps
flat timing, func FF setup / hold     +245 / +5 ps             +239 / +10 ps
flat timing, shift SS setup / hold    +606 / +14 ps            +586 / +35 ps
flat timing, shift FF setup / hold    +870 / +6 ps             +852 / +11 ps
===================================== ======================== ========================

Release 1.3's figures are those of its record and of its ``runs/signoff.csv``. The engine's
synthesized cells fell by 367 with the mended RTL, although the load-store unit gained logic
and the arithmetic unit's netlist at two lanes is unchanged on its own; the cause inside
synthesis was not traced. The cluster's idle ratio rose from 6.11% to 6.16%, still below
release 1.2's 6.168%, which check-targets holds it to: the engines' idle draw rose from
2.143 to 2.203 mW with the new layout. The top's sign-off still counts each engine at the
17.97 mW of release 1.2's engine; release 1.4's engine draws 9.061 mW in its standard cells
against 8.968, so the cluster's power figure is 0.37 mW low.

The top's worst setup path is again an AXI input into a port slice (+22.2 ps), and its worst
hold path runs from a crossbar slice into the ring registers' idle sample (+7.4 ps at FF).
Flat timing's worst setup at func SS is +9 ps, against +16.1 ps inside the engine alone.

Worst paths
-----------

Three worst setup paths at SS and hold paths at FF of each level in func mode, release 1.4
(``make report-run-figures``)::

    engine func setup SS +16.1 u_loadstore.response_index[0]$_DFFE_PP_ -> u_regfile.g_bank[0].g_copy[2].u_macro.u_macro
    engine func setup SS +25.6 issue_valid -> u_issue_skid.main_data[54]$_DFFE_PP_
    engine func setup SS +26.8 u_arith.g_lane[1].u_lane.m_shift2[1]$_DFF_P_ -> u_arith.g_lane[1].u_lane.t_dot[31]$_DFF_P_
    engine func hold FF +13.9 u_frontend.entry[0][89]$_DFFE_PP_ -> u_frontend.entry[1][158]$_DFFE_PP_
    engine func hold FF +14.0 u_controller.u_result_slice.main_data[4]$_DFFE_PP_ -> u_controller.u_result_slice.spare_data[16]$_DFFE_PP_
    engine func hold FF +14.3 u_loadstore.u_request_slice.main_data[57]$_DFFE_PP_ -> u_loadstore.queue_data[2][54]$_DFFE_PP_
    top func setup SS +22.2 axi_awvalid -> u_axi_port.u_aw_slice.spare_data[17]$_DFFE_PP_
    top func setup SS +24.4 axi_wvalid -> u_axi_port.u_w_slice.spare_data[9]$_DFFE_PP_
    top func setup SS +25.1 axi_wvalid -> u_axi_port.u_w_slice.spare_data[1]$_DFFE_PP_
    top func hold FF +7.4 u_crossbar.g_input[2].u_slice.spare_data[12]$_DFFE_PP_ -> u_ring_regs.axi_idle_sample$_SDFF_PP1_
    top func hold FF +9.2 u_crossbar.g_input[2].u_slice.main_data[77]$_DFFE_PP_ -> u_crossbar.g_input[2].u_slice.main_data[78]$_DFFE_PP_
    top func hold FF +9.3 u_crossbar.g_input[0].u_slice.spare_data[9]$_DFFE_PP_ -> u_crossbar.g_input[0].u_slice.spare_data[69]$_DFFE_PP_

Mutants
-------

The top's draw took one mutant in the new logic, ``writes_full`` held at 0 (survivor 110,
control), which no bench at the top can see, because the crossbar never lets 15 writes be
owed. ``tests/engine/writes_full_stuck.patch`` holds it for the engine benches' self-test,
which catches it at a write-done delay of 20 (a result after 0 of 16 pulses). The other
survivors are those of release 1.3 (12, 29, 92, 95 and 108 at the top, seven in the
engine's draw).

Not checked
-----------

- The top's second routing of a trunk net that leaves the clock layers away from a pin did
  not run in this run, which found no such net. It ran by hand on trial-1.4's database.
- The engine benches count writes and their order at the L1 port and ``status_dotp``
  cycles; they check no store data and no accumulator values. The cluster's bench, which
  checks both, passed in the sign-off.
- The engine at three lanes ran in simulation only, as before.

Files
-----

The hand-off checksums of this run are ``runs/release-1.4.sha256`` (its header names
22e562f; "tree not clean" there is ``runs/signoff.csv``, which the ``--record`` sign-off
runs rewrite before the hand-off is built). ``runs/signoff.csv`` holds this run's recorded
figures, and the pictures in ``doc/images`` come from this run.

The test command, ``.ci/run`` on a clean clone of 22e562f with an empty home folder, passed
27 of 27 steps in 1,133 s, from 00:49 UTC, beside the top's release run.
