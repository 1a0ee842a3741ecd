Mutant survivors at the top level, closure
==========================================

The top's mutant draw on the frozen RTL was run again on commit 9aababc with the testbench
as committed (``signoff run signoff/vpu_cluster.toml --only mutants -j 4``, run folder
``build/tbdev/mutants-cluster-before``). It gave the figures of the earlier record, 26 of 30
over all modules and 14 of 20 in control logic, with these ten survivors:

====== =========================================================== ====================================
Number Mutant                                                      Outcome
====== =========================================================== ====================================
12     ``vpu_controller.v:86``, bit 26 of the doubled read mask    no legal instruction reaches it
       stuck at 0 (engine 0)
14     ``vpu_mx_align.v:26``, zero-mantissa test of the            unchanged, not reworked here
       accumulator stuck at 1 (engine 3, lane 1)
27     ``vpu_arith.v:149``, bit 0 of the head's free entries       latency test, entry rounds
       stuck at 0 (engine 0)
29     ``vpu_loadstore.v:228``, bit 1 of the constant in           no legal load reaches it
       ``unit_first_byte + b`` for byte 3 (engine 1)
91     ``vpu_ring_regs.v:111``, bit 30 of the ENGINE1_BUSY         counter bound in the ring and
       increment stuck at 1                                        workload runs
92     ``vpu_l1_bank.v:21``, ``~rst_n`` inverted in the gate       probe bench only
       enable of bank 13
93     ``vpu_loadstore.v:417``, ``slots_out != 0`` stuck at 0      latency test, slot rounds
       in ``busy`` (engine 0)
95     ``clock_gate.v:13``, enable stuck at 1 in engine 3's        probe bench only
       root gate
96     ``vpu_arith.v:199``, the lower-scale term of                directed run, scale misses
       ``scales_ready`` stuck at 1 (engine 3)
108    ``clock_gate.v:13``, enable stuck at 1 in bank 2's gate     probe bench only
====== =========================================================== ====================================

Survivor 90 of the same draw (``vpu_slide.v:251``, the hold of ``read_select`` stuck at 0)
was proved equivalent and replaced. The earlier record's "counter bit 30" turns out to be
mutant 91, which sets bit 30 in the first counting cycle, so no long run is needed for it.

New tests
---------

Counters
  Every counter counts at most one per ``clk`` cycle, so none can exceed the cycles between
  its clear and its read. The ring run and the workload run now check BUSY, DOTP and
  L1_CONFLICTS of every engine against that span. Earlier checks only asked for nonzero
  or increasing values, which a counter with bit 30 set also meets.

Scale misses at the head of the queue (directed run)
  ``scales_ready`` only matters when a ``.vv`` reaches the head of the arithmetic queue with
  its upper scale register buffered, its lower one missing and no entry free for the fetch.
  The new case buffers v17 and v15 with two ``.vf`` and then issues a ``.vv`` with scales
  v14 and v15. The ``.vf`` on v15 keeps the other entry blocked for as long as its beats run,
  and the load of the ``.vv``'s vs1 ends at a different point of those beats in each of
  twelve rounds. In the directed run, seed 1, the ``.vv`` reached the head of the queue with
  v14 missing and no fetch possible in 3, 3, 3 and 2 cycles of engines 0 to 3, as a
  scratch probe counted.

Scale entries (latency run)
  A ``.vv`` whose upper scale is buffered fetches its lower one at the controller's head.
  The new rounds place the buffered register in entry 1 and then in entry 0, so that the
  fetch goes to entry 0 and then to entry 1, and require the same cycle count to the
  ``vmv.x.s`` result (23 cycles in both on the RTL).

Write slots (latency run)
  A one-word load into bank 0 beside 24 single-beat ``vmxdotp.vf`` that write bank 0 in
  every cycle can only write through a slot, and the slot leaves one beat empty. The stream
  must therefore take exactly one cycle more with the load than without it (45 and 46 cycles
  on the RTL). With the mutant, the unit's clock gate closes before each slot has come back,
  the slot stays counted, and later loads request fewer slots or none.

Each case was seen to fail on a scratch copy of the RTL under ``build/tbdev/mut`` with the
mutant written in by hand, and to pass on the unchanged copy (timescale 1 ns/1 ps,
seed 1):

========= ============================================ ==================================================================
Mutant    Fault written into the copy                  First error
========= ============================================ ==================================================================
91        bit 30 ORed into every BUSY increment        ENGINE0 counters BUSY 1073742010 DOTP 80 exceed the 1362 cycles
          (ring run)                                   since the clear
91        the same, workload run                       ENGINE0 counters BUSY 1073759123 DOTP 16384 exceed the 18308
                                                       cycles since the clear
none      bit 30 ORed into every DOTP increment        ENGINE0 counters BUSY 17299 DOTP 1073758208 exceed the 18308
          (workload run)                               cycles since the clear
none      bit 30 ORed into the L1_CONFLICTS            L1_CONFLICTS 1073741914 exceeds the 1362 cycles since the clear
          increment (ring run)
96        ``scales_ready = 1'b1 & (|q0_hit_b)`` in a   engine 3: instr 436020d7 issued at cycle 23265: result 44bcb828
          copy of the arithmetic unit used by engine   tag 4 error 0, expected 448359f3 tag 4 error 0
          3 alone
27        bit 0 of the head's references forced to 1   a .vv with one scale buffered takes 24 cycles with the other
                                                       fetched into entry 0, 23 into entry 1
93        ``slots_out != 3'd0`` removed from ``busy``  a stream of dot products takes 45 cycles alone and 45 beside a
                                                       one-word load, not one more
========= ============================================ ==================================================================

Mutants that no legal run reaches
---------------------------------

Mutant 12
  The controller doubles the read mask for a register group of two
  (``group = head_pair & sew16``), and bit 26 of the shifted mask is bit 25 of the
  predecoded one. ``head_pair`` is set only for a load or store with EEW 32. A load has an
  empty read mask, and a store's is the one-hot mask of vs3, so bit 25 means vs3 = v25.
  At SEW 16 that is an odd register for a group of two, which makes the instruction
  illegal. An illegal instruction clears ``unit``, so every use of the mask is cut off: the
  hazard terms of ``hold`` are each ANDed with a unit bit, and no unit is dispatched. The
  scale fetch reads ``head_read_mask`` before the doubling. The mutant therefore changes no
  output for any input, and the earlier record's finding stands.

Mutant 29
  The mutated term is ``hi_position`` for byte 3, ``unit_first_byte + 3 - 8`` read as
  ``unit_first_byte + 1 - 8``. It enters only ``hi_unit[3]``, which needs a unit-stride
  load (``hi_mask`` is 0 for strided accesses, and stores take no response),
  ``response_index`` above 0 and ``3 >= 8 - offset``. Offsets are even for EEW 16 and
  multiples of 4 for EEW 32, so only EEW 16 with offset 6 qualifies. For that case
  ``length = 2 vl`` is even, and the two readings of ``hi_position < length`` differ only
  at ``length = 8 response_index - 6``. Such a load spans
  ``(6 + length + 7) div 8 = response_index`` words, so its responses are numbered 0 to
  ``response_index - 1`` and the differing response never arrives. No legal load shows the
  mutant.

Power-only survivors
--------------------

Mutants 92, 95 and 108 leave a gate open where it should close. Nothing at the cluster's
pins changes, and the sign-off's bench may not reach into the design, so they stay
survivors of the sign-off's draw. The probe bench (``make check-probes``) now checks every
clock gate:

- a checker bound into ``clock_gate`` requires the gated clock to rise at an edge exactly
  when ``enable | test_enable`` was high before it, and no rising edge in the idle run's
  window of 2,000 cycles;
- each L1 bank's gate must open at an edge with an access or with the top's logic in
  reset, and at no other edge;
- each engine's root gate must open in the engine's reset and at every edge after which
  the engine reports work, and stay closed at every edge after which it reports idle.

Over the 33 probe runs 18,963,135 gated edges were checked, and no gate opened in the idle
window. Three new bad cases in ``tests/probes`` are part of ``make check-probes-selftest``:

========================== ====== ================================================================================
Bad case                   Run    Message
========================== ====== ================================================================================
clock_gate_open            idle   clock gate tb_vpu_cluster.dut.u_ring_regs.u_counter_gate.gate_probe open at an
                                  edge where its enable was 0
bank_gate_open             idle   L1 bank 0 clock open at an edge with access 0 and the top's reset 0
root_gate_inverted_reset   idle   engine 0 root clock open at an edge after which the engine is idle
========================== ====== ================================================================================

The three mutants themselves, written into scratch copies for every bank or for engine
3's root gate alone, fail the idle run of the probe bench:

====== ============================================================================
Mutant First message
====== ============================================================================
92     L1 bank 0 clock closed at an edge with access 0 and the top's reset 1
95     engine 3 root clock open at an edge after which the engine is idle
108    L1 bank 0 clock open at an edge with access 0 and the top's reset 0
====== ============================================================================

The opposite directions were seen to fail once on scratch copies, not committed: a gate
that never opens (``clock gate ...u_axi_port.u_gate.gate_probe closed at an edge where its
enable was 1``), a bank gate without its reset term (``L1 bank 0 clock closed at an edge
with access 0 and the top's reset 1``), a root gate without its reset term (``engine 0
root clock closed during its reset``) and a root gate that ignores the skid buffer
(``engine 0 root clock closed at an edge after which the engine is busy``).

The probe bench ran at 2 ns
---------------------------

The testbench sets no timescale, and the sign-off gives it 1 ns/1 ps. The probe runs gave
none, and the simulator then ran the 1.111 ns clock at 2 ns (the idle window took
4,000 ns) and every 1 ps delay of the probes as zero, among them the one that sets the
first reset synchronizer stage to its old level. ``tools/checks.mk`` now sets a timescale
of 1 ns/1 ps for the probe and lane runs. At the stated clock, seed 1 of the
``slice_block_removed`` bad case no longer reaches a transfer into reset (no engine is
ready at that edge), and only the bench's own ready check fails there. The bad case now
runs at seed 3, where the probe reports ``issue transfer of engine 2 accepted at the pins
while the top's logic is in reset``.

Draws before and after
----------------------

========================================= ============ ============
Draw                                      Before       After
========================================= ============ ============
top, all modules (26 of 30 needed)        26 of 30     27 of 30
top, control logic (14 of 20 needed)      14 of 20     17 of 20
engine, all modules (26 of 30 needed)     27 of 30     27 of 30
engine, control logic (14 of 20 needed)   16 of 20     16 of 20
========================================= ============ ============

The top's before figures are from ``build/tbdev/mutants-cluster-before``, the engine's from
its sign-off run on 4ddcd34 with the same bench. The after figures are from
``build/signoff/tb-mutants-cluster`` and ``build/signoff/tb-mutants-engine``, both with the
testbench of this record. At the top the survivors are now 12, 14, 29, 92, 95 and 108.

With the same testbench the sign-off's lock, design, bench and coverage checks pass at both
levels (``build/signoff/tb-bench-cluster`` and ``build/signoff/tb-bench-engine``). The
eleven runs took 4.3 s of simulation wall time together, and the top's coverage passed with
its two exclusions. ``make check-probes``, ``check-probes-selftest`` and
``check-fourstate`` pass.

The engine's own draw is a different one and did not move. Its survivors were not worked
on here: ``vpu_slice.v:54`` (``!main_valid || drain`` stuck at 0) and ``vpu_engine.v:58``
(``~rst_n`` stuck at 0 in the skid buffer's block), both on the skid buffer around reset, a
constant bit of the ``stage_valid`` write in ``vpu_arith.v``, ``vpu_arith.v:155``
(``fetch_free[1]`` stuck at 1 in the victim choice), ``vpu_arith.v:137`` (``queue_scalar[1]``
inverted in ``q1_miss_a``), ``vpu_loadstore.v:207`` (``start_length != 0`` stuck at 0 in
``fetch_first``) and ``vpu_slide.v:217`` (bit 1 of the ``slots_out`` increment inverted).

Workload at other lane counts
-----------------------------

``make check-lanes`` runs the workload (``+test=workload``, seed 1) with the bench wrapper
``tb/tb_lanes.sv``, which sets ``LANES`` of all four engines with ``defparam`` and leaves
the design's sources as they are. It fails below 85% of peak or when the run does not
pass.

===== ========= ============ ============================ ===============
LANES Cycles    % of peak    Products per engine, cycle   Verdict
===== ========= ============ ============================ ===============
2     17,304    94.68        7.57 (peak 8)                pass
3     32,722    33.38        4.01 (peak 12)               fail, wrong C
4     9,578     85.53        13.68 (peak 16)              pass
===== ========= ============ ============================ ===============

At three lanes the run is a miss. A beat covers elements 3 to 5, but the arithmetic unit
takes the row of every read and write from the beat's first element, so elements 4 and 5
are read from and written to the low half-register over elements 0 and 1. Columns 0, 1, 4
and 5 of each 8-column tile of C came back wrong, in all 64 rows. The accumulate-spacing
check also takes the instruction's own beats as overlapping, because three lanes wrap
around the four element positions of a half-register. On engine 0 the head of the queue
waited on spacing in 19,840 of its 32,152 cycles, against 12,288 beats issued. The
arithmetic unit works at two and four lanes, which divide the four elements of a
half-register, and not at three, which the plan's range of 2 to 4 includes.

The CLUSTER register reads LANES 2 in every build, because ``vpu_ring_regs.v`` holds it as a
local constant that follows the engine's default by hand. The bench therefore takes the
lane count from the wrapper where the two differ. ``make check-lanes-selftest`` must see the
check fail on two patched copies at two lanes:

======================== ============================================================================
Bad case                 Message
======================== ============================================================================
issue_every_other_cycle  FAIL lanes 2: below 85%: 33610 cycles, 48.75% of peak, 3.90 products per
                         engine and cycle
result_withheld          FAIL lanes 2: the workload run did not pass (no workload figures): watchdog:
                         engines 4516 4516 4516 4516 issued, pending 0 0 0 0, expected 3 3 3 3
======================== ============================================================================

Other findings
--------------

The scale buffer's stage reference is reversed. ``stage_uses`` is built from
``{~entry_b, entry_b}``, so a beat in stage 1 marks the entry it does not use. No result is
wrong, since the beat's operands are taken at that edge and a refill writes its data a
cycle later, but the buffer's free entry is held while the other one's beats run, so a scale
fetch at the head waits for them.

Open and unchecked
------------------

- Mutants 92, 95 and 108 remain survivors of the sign-off's draw. The probe bench catches
  them, the sign-off's bench cannot see them.
- Mutant 14 was not reworked. The earlier record's explanation was not checked again.
- The engine's seven survivors, listed above, were not worked on.
- The first bench check of this work failed on a figure line of the new latency rounds,
  which held three numbers. Each figure now has a line of its own.
- ``make check-lanes`` fails at three lanes, as above. It is not part of ``scripts/ci.sh``.
- The workload at three and four lanes ran on the RTL only, not on a netlist.
