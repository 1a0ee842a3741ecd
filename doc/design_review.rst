Design review
=============

The architecture plan was reviewed before design work began, against the requirements and
the plan alone, by working concrete cases through it. Each finding below was accepted and
its fix is part of the specification (``plan.rst`` and ``interface.rst``). Items R12 to R15
come from a second reading of the plan once the RTL was written; each was run on the design
as it stood, and only R12 changed it. Items R16 and R17 were found in the released RTL,
by the three-lane workload and by a reading of the arithmetic unit, and release 1.1 fixes
both as an ECO. Items R22 and R23 were found by testing the engine partition at its own
ports, and release 1.4 fixes both. The last column names the test or run that covers each item. The probe bench (``tests/probes``, ``make check-probes``) is the testbench with
internal checks bound in.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every valid/ready port flopped at the pin, ``axi_rready`` low in one cycle and
       high in the next two repeats or drops a beat, and ``issue_ready`` through two flops
       lets two instructions in after the engine's skid buffer is full.
     - high
     - A two-entry register slice at the pin of every valid/ready port, whose ready input
       only selects hold. The top slice counts in the issue latency.
     - Testbench runs ``random`` (issue and result back-pressure) and ``axi`` (all five
       channels), with loss and repeat detection.
   * - R2
     - At power-on or after a scan shift the engine's root clock gate is closed, so the
       scoreboard, queue pointers, ``vl``, ``vtype`` and scale tags never see the
       synchronous reset.
     - high
     - Every clock gate is forced open while its domain's reset is asserted. The minimum
       reset width is 8 cycles of the running clock.
     - The four-state simulation after reset (no control output unknown), from an idle
       power-on and after a scan shift.
   * - R3
     - ``fakeram_256x64`` has no write mask. An AXI write with WSTRB 0x000F and an engine's
       strided store to the other half of the same word both read the old word, and the
       later write restores the other writer's old bytes.
     - high
     - Writes of less than 64 bits are merged in the bank port as a read-modify-write that
       holds the bank for two cycles and is atomic for its word.
     - Testbench run ``partial``: concurrent partial writes to one word from two engines and
       from an engine and the AXI port, every byte checked.
   * - R4
     - After the reset synchronizer, ``axi_awready`` can still be 1 on the edge where the
       logic behind it enters reset, so an accepted address is cleared and its burst never
       completes.
     - high
     - Ready outputs clear one synchronizer stage before the logic behind them. The control
       core and the NoC interface are reset with the core domain, and transfers in flight
       are abandoned on both sides. Engine and port idle bits are readable over the ring.
     - Testbench run ``core_reset``: burst half done, instructions queued, loads
       outstanding, and an access on each port in the first cycle after the reset ends.
   * - R5
     - A ring read in flight at a core reset completes with zero data and OK status, or a
       short reset makes the core side repeat a write.
     - high
     - The core side of the ring crossing is reset by the ring reset only. While the
       register block is in reset it answers every access itself with status
       ``CORE_RESET``.
     - Testbench runs ``core_reset`` (ring accesses at several phases, each completing
       exactly once) and ``ring_reset``.
   * - R6
     - A, B, C and the scales of the workload need 33,280 bytes, more than the L1, and A has
       no path from the L1 to the control core's scalar operands.
     - high
     - The L1 holds B, the B scales and C (24,832 bytes). A and its scales are the scalar
       operands of each ``vmxdotp.vf``.
     - Testbench run ``workload`` and its figure.
   * - R7
     - With the bank taken from address bits 6 to 3, the eight words of a 128-byte-strided
       load all hit one bank, and four engines in step take about 37 cycles per 32-cycle
       tile step.
     - medium
     - Bank = address bits 6 to 3 XOR bits 10 to 7. The workload's B layout is fixed in the
       specification.
     - Testbench run ``workload``, with the bank-conflict counter printed beside the
       figure.
   * - R8
     - With fixed write priority for the arithmetic unit, a B load waits until the next
       tile step stalls on it, about 42 cycles per 32-cycle step (76%).
     - medium
     - Write slots are reserved: the arithmetic unit leaves one beat empty for each pair of
       words waiting, and data that misses its slot requests again.
     - Testbench run ``workload`` at or above 85%, with stall cycles by cause printed.
   * - R9
     - About 546 issue, result, clock and reset pins must enter beside engines that abut the
       west edge, where the top has no horizontal layer over the partitions.
     - high
     - A port strip of about 15 um between the west edge and the west engines holds the
       register slices. The L1 column narrows to about 127 um.
     - The first top floorplan with pins placed, and its global route without overflow at
       the west edge.
   * - R10
     - With the top slice the planned stages sum to 12 of 12 cycles, and a ``vmxdotp.vv``
       that first uses freshly loaded scales needs two more port-2 reads.
     - medium
     - The engine's input register also predecodes, decode and dispatch share a stage (11
       cycles planned), and scale registers are read on port 2 from dispatch onward.
     - Testbench run ``latency`` for ``vmxdotp.vf`` and ``vmxdotp.vv`` with fresh scales.
   * - R11
     - With every fourth track reserved, 0.224 um lies between reserved tracks on engine M6
       and top M7, so the kit's 0.288 um M6 straps and any wide clock rule are illegal there.
     - medium
     - Engine M6 supply as groups of three minimum-width wires between reserved tracks, most
       strap conductance on M5, spacing-only clock rules on M6 and M7, and M6 overflow judged
       at the first global route.
     - The first engine global route (overflow by layer) and the rule check of the routed
       database.
   * - R12
     - A store is followed at once by an instruction with a scalar result, which the control
       core uses as a fence before an AXI read of the stored data. The store waits for banks
       that other engines hold while the result returns, and the read sees old data.
     - high
     - An engine holds an instruction with a result at dispatch until every earlier store
       is written to the banks, which the crossbar reports to each requester by
       ``l1_write_done``. BRESP already followed the burst's bank writes.
     - Testbench case ``store_fence`` (in run ``partial``): the stored words read over AXI
       in the cycle after the result, with the other engines and AXI on the same banks. It
       failed in 11 of 16 rounds before the fix. The probe bench checks every result and
       every BRESP against the bank writes in every run.
   * - R13
     - The ring has no back-pressure: a reply meets forwarded traffic in every cycle, or a
       second request for this cluster arrives while the first is served.
     - medium
     - Already specified: the ring master keeps one request outstanding on the ring, a reply
       waits for a free slot, words arriving while it is sent are delayed and not dropped,
       and a second request is forwarded unchanged. The forwarding rules now say exactly
       when a request is being served.
     - Testbench run ``ring``: an unbroken run of 20 foreign packets around a reply, and a
       second request 0 to 6 cycles after the first, each answered or returned exactly once.
   * - R14
     - ``rst_n`` rises near a clock edge and the first synchronizer stage resolves late, so
       a ready output rises while the logic behind it still sees reset.
     - high
     - Already built: the readies at the pins are cleared and released by the
       synchronizer's second stage, the logic by a register after it, and the first stage
       drives only the second. The plan now states this.
     - Probe bench: the first stage takes a random resolution at every edge where
       ``rst_n`` changes, and no issue or AXI transfer may be accepted while the logic
       behind it is in reset, in every run.
   * - R15
     - From an idle engine, a ``vmxdotp.vv`` whose two scale registers are not in the scale
       buffer needs four port-2 reads before ``vs1``, which would take the accumulator write
       to 14 cycles.
     - medium
     - Already built: the scale fetch starts while the instruction is at the head of the
       queue, ahead of dispatch (R10), so the first accumulator write stays at 12 cycles.
     - Testbench run ``latency``: scale pairs freshly loaded, never used and pushed out of
       the scale buffer, all 12 cycles from issue to the accumulator write (the limit); the
       probe bench counts the same at the register file.
   * - R16
     - With ``LANES`` = 3, a beat covers elements 3 to 5 at SEW = 32, which lie in two
       rows, and reads, accumulates and writes all three at the row of element 3.
     - high
     - Release 1.1: each bank gets a row of its own on every port of the arithmetic unit,
       and the accumulator spacing compares both rows of a beat, in the sources since
       release 1.2. With two
       or four lanes no beat crosses a row, and the built engine is proved unchanged.
     - ``make check-lanes``: every testbench run at two, three and four lanes, with the
       workload's rate rising with the lane count.
   * - R17
     - A ``vmxdotp.vf`` runs its beats with its scale in one entry of the scale buffer, and
       the next instruction names a scale register that is not buffered while the other
       entry is free: the fetch waits until the beats end.
     - low
     - Release 1.1: a beat in stage 1 holds the entry it reads, not the other one, in the
       sources since release 1.2.
     - Testbench run ``latency``: 24 prefetch rounds, each held to the plan's cycle count;
       the probe bench fails on any cycle in which an entry and port 2 were free and the
       head's scale fetch did not start.
   * - R18
     - A spare flop whose clock pin is tied stops the scan stitch, which traces every scan
       flop's clock to its root, and leaves an unclocked register pin that the timer and the
       sign-off's constrained check reject.
     - high
     - The spare flop's clock pin is on the level's core clock, so the clock tree takes it
       as a sink. Its data input is tied, and it is stitched into a chain like every other
       scan flop. The spare set has no clock gate, whose clock pin would pose the same
       problem.
     - ``make check-scan-engine`` and ``check-scan-cluster`` shift through every chain, and
       the sign-off's constrained and clocks checks of release 1.2.
   * - R19
     - With release 1.1's patches in ``rtl/``, the patch step of the 1.1 ECO fails and
       ``make signoff`` stops, and the change list, which expects 1.0's gates at
       ``stage_uses``, would stop or swap the two bits back.
     - high
     - At the head, 1.1's patches, change list and ECO configurations are removed, and
       releases 1.0 and 1.1 are rebuilt from their release commits. The ECO stage's general
       scripts stay, and run only while a change list is pending.
     - ``make signoff`` from a clean checkout of 3a3997b, release 1.2's layouts (run
       release-1.2-clean: ``make signoff: PASS``), and the rebuild of release 1.1 from its
       commit against ``runs/release-1.1.sha256`` (run release-1.1-clean).
   * - R20
     - Spare groups add cells that no RTL names, about 30 in each engine and 40 at the top,
       against the requirement that every cell serves the function.
     - low
     - Spare cells are physical cells like taps, placed so that a block in production can
       take a metal-only ECO. The size check counts only the synthesized netlist.
     - This entry, and the spare lists in the hand-off (``make handoff``).
   * - R21
     - The top's timing-driven placement kept the repairs that it makes under an ideal clock,
       and its hold repair padded ends that already met their margin: release 1.2's top held
       14,180 rebuffer cells against release 1.1's 7,156, and 2,768 hold buffers.
     - medium
     - The placement keeps none of its repairs, and the top's hold repairs mend only the ends
       under their margin. The ECO stage times the registers that capture input ports with
       8 ps more hold, for flat timing (``doc/timing_closure.rst``).
     - The trace runs (``runs/2026-12-21-release-1.3-trace.rst``), run release-1.3, and the
       check-targets rows on rebuffer cells and hold buffers.
   * - R22
     - The load-store unit kept the writes owed to the L1 in a 3-bit count, bounded by the
       cluster's crossbar (at most 5 owed per engine), while the engine's ports set no bound
       on the delay of ``l1_write_done``. With 8 or more owed the count read zero, a result
       left the store fence with pulses owed, ``status_idle`` rose, and the unit's clock gate
       could close before the last pulses, which left the count wrong and stopped the engine.
     - high
     - Release 1.4: a 4-bit count, and a store holds its next request while 15 writes are
       owed.
     - ``make check-engine-benches``: the engine alone with write-done delays of 1, 8 and 20
       cycles, a store then a CSR read, the two sequences that stopped the engine, and a
       random stream; its self-test restores the 3-bit count.
   * - R23
     - The accumulator spacing check marked 32-bit quarters of a row. With three lanes a beat
       boundary splits a quarter of two BF16 accumulators, so each beat looked as if it
       overlapped the beat ahead and waited for its write-back: 36 independent BF16 beats
       took 96 cycles, and a dependent chain 12 cycles per instruction.
     - medium
     - Release 1.4: with an odd ``LANES`` the marks are the eight halves of a row. With two
       and four lanes the unit is unchanged.
     - ``make check-engine-benches`` (three lanes, ``vl`` = 9: 36 beats in at most 37 cycles,
       beats of a chain three cycles apart), and ``make equiv-arith-lanes``, which proves the
       unit of release 1.3 equal to the RTL at two and four lanes.
