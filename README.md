# Legnano-VPU

Legnano-VPU is one cluster of an inference accelerator's vector array: four vector engines
that execute a subset of RVV 1.0 with the VMXDOTP block-scaled (MX) dot-product
instructions, a 32 KiB L1 scratchpad in 16 banks, the crossbar to it, a 128-bit AXI4
subordinate port for the cluster DMA and a node of the chip's 32-bit register ring. It is
implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with the product's yield rules, as an
engine partition (`vpu_engine`) placed four times and a top (`vpu_cluster`). The chip
places 64 such clusters.

![The routed cluster](doc/images/vpu_cluster.png)

The routed cluster (347.6 x 278.6 um): the four engines in the west two thirds with the
mid-height channel between them, the port strip along the west edge, and the crossbar and
the 16 L1 banks in the east third, under the M8 and M9 supply mesh. The placement views
colour each cell by its unit; most cells of the flat netlist take the unit of the
registers they connect to, as the legend says.

![Placement of the cluster by unit](doc/images/vpu_cluster_placement.png)

![The routed engine](doc/images/vpu_engine.png) ![Placement of the engine by unit](doc/images/vpu_engine_placement.png)

The pictures were drawn by `make pictures` from the GDS and DEF of run `release-1.4` on
22e562f; the spare groups are among the cells marked "other".

**Release 1.4 is the signed-off release.** It was signed off at both levels in one clean
run of `make signoff SIGNOFF_FLAGS=--record` on 22e562f (run `release-1.4`, 23:36 UTC on 21
December to 00:49 UTC on 22 December, record `runs/2026-12-22-release-1.4-run.rst`), with the
specification's lock in place before the run started: `vpu_engine` gave SIGNOFF PASS (28
passed) and `vpu_cluster` SIGNOFF PASS (29 passed, goals 3 of 3 with the top's cell area of
4,526.2 um2 against at most 4,890), every own check passed, and the run's last line was
`make signoff: PASS`. The release runs on the same build passed: `vpu_engine` 29 passed
(record 47 of 47, lock 3 of 3), `vpu_cluster` 30 passed (levels 1 of 1, goals 3 of 3, record
48 of 48, lock 3 of 3).

Release 1.4 mends two defects of the engine partition and lays both levels out again. A
result no longer escapes the store fence when eight or more writes are owed their
`l1_write_done` pulse, which could also stop the engine for good: the engine holds every
result until all earlier pulses have come, whatever their delay. With three lanes, BF16
accumulation runs one beat per cycle, and a dependent chain takes its accumulators from the
loop three cycles apart; two and four lanes are unchanged, which `make equiv-arith-lanes`
proves. The new engine benches (`make check-engine-benches`) fail on release 1.3's RTL and
pass on this one. The top's layout keeps a repair buffer found at a port as the port's
buffer, and routes again a trunk net that leaves the clock layers away from a pin; the first
layout of the mended RTL failed on each.

Release 1.3 was signed off in run `release-1.3` on c1e315a
(`runs/2026-12-21-release-1.3-run.rst`), release 1.2 in run `release-1.2-clean` on 3a3997b
(`runs/2026-12-21-release-1.2-clean-run.rst`), and release 1.1 in run `release-1.1-clean`
on 62023a4 (`runs/2026-12-21-release-1.1-clean-run.rst`); their GDS files equal
`runs/release-1.3.sha256`, `runs/release-1.2.sha256` and `runs/release-1.1.sha256`.

## Releases

| Release | Commit | Rebuild from a clean checkout of that commit | Checksums | Signed off |
|---|---|---|---|---|
| 1.0 | ab29291 (layouts of bf6e7c3) | `make finish-engine views-engine finish-cluster views-cluster` | `runs/release-1.0.sha256` | both levels, run final-signoff (`runs/2026-12-20-closure-full-run.rst`) |
| 1.1 | 62023a4 | `make signoff` (builds 1.0, then the ECO into `build/eco`) | `runs/release-1.1.sha256` | both levels, run release-1.1-clean (`runs/2026-12-21-release-1.1-clean-run.rst`) |
| 1.2 | 4485335 (layouts of 3a3997b) | `make signoff` | `runs/release-1.2.sha256` | both levels, run release-1.2-clean (`runs/2026-12-21-release-1.2-clean-run.rst`) |
| 1.3 | 773fa69 (layouts of c1e315a) | `make signoff` | `runs/release-1.3.sha256` | both levels, run release-1.3 (`runs/2026-12-21-release-1.3-run.rst`) |
| 1.4 | f7b42a7 (layouts of 22e562f) | `make signoff` | `runs/release-1.4.sha256` | both levels, run release-1.4 (`runs/2026-12-22-release-1.4-run.rst`) |

Release 1.1 was a functional ECO on 1.0's layouts (`doc/eco.rst`). Run release-1.1-clean
rebuilt it from 62023a4 with GDS files equal to its checksum list. Release 1.2's commit
changes only documents and run records against 3a3997b, so `make signoff` there builds the
layouts of run release-1.2-clean; the engine's GDS and views were also equal in the earlier
run release-1.2 on 5a8c4d1. Release 1.3's commit changes only documents, run records and
report targets against c1e315a, so `make signoff` there builds the layouts of run
release-1.3. Release 1.4's commit changes only documents and run records against 22e562f.

## Targets and results

Release 1.3's figures are from run `release-1.3` on c1e315a and release 1.4's from run
`release-1.4` on 22e562f, unless a row names another run. Earlier releases' are in their run
records (Releases, above).

| Target | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +18.1 ps; top +12.7 ps; flat +18 ps | engine +16.1 ps; top +22.2 ps; flat +9 ps |
| Hold, every mode and corner | slack >= 0 | engine +13.0 ps; top +5.1 ps (FF, both modes); flat +4 ps (func SS), +5 ps (func FF), +6 ps (shift FF) | engine +13.9 ps; top +7.4 ps (FF, both modes); flat +10 ps (func FF), +11 ps (shift FF), +30 ps (func SS) |
| Store fence at the engine's ports | every result after the write-done pulses of all earlier stores, for any delay; `status_idle` 0 while a pulse is owed; every instruction finishes | a result after 2 of 8 pulses at a delay of 8, and two sequences that never finish (`make check-engine-benches-selftest` on the 1.3 RTL) | passes at two and four lanes with delays of 1, 8 and 20 cycles (`make check-engine-benches`) |
| BF16 beats at three lanes | one beat per cycle; a chain's beats 3 cycles after their predecessors | 36 independent beats in 96 cycles; chains 12 cycles an instruction | 36 in 36 cycles; every chained beat 3 cycles after its predecessor |
| Arithmetic unit at two and four lanes | unchanged by the three-lane mend | | proved equal to 1.3's (`make equiv-arith-lanes`) |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, 7.57 products per engine and cycle, LANES = 2) | 94.68% (17,304 cycles) |
| Workload at other lane counts | every bench run passes; rate rises with the lanes; no slower than the release before | 2 lanes 7.57, 3 lanes 9.72 (81.03% of the nominal peak), 4 lanes 13.68 products per engine and cycle; all 36 runs pass | the same cycle counts (17,304, 13,479, 9,578); all 36 runs pass |
| Head scale fetch | as soon as its scale register has no pending write | 0 held (`make check-probes`) | 0 held |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv`) | 11, 12 |
| L1 load to register write | <= 10 cycles | at most 10 (8 in check-targets) | the same |
| Engine cells | about 24,000 (LANES 2 to 4) | 29,004 synthesized; 32,528 placed | 28,637 synthesized; 32,120 placed, 390 of them spares |
| Top standard-cell area | at most 4,890 um2 (release 1.1's 4,825 and the spare cells' 65), a goal of the sign-off | 4,529.6 um2 | 4,526.2 um2 |
| Top rebuffer cells | at most 7,200 | 461 | 335 |
| Top hold buffers | fewer than release 1.2's (2,768) | 1,179 | 1,199 |
| Top placed cells | | 31,511 | 31,698 |
| Spare cells | groups within 15 um (engine), 35 um (top) of every cell, <= 2% of the cell area | engine 30 groups, 390 cells, 42.43 um2 (0.94%), farthest cell 13.38 um; top 46 groups, 598 cells, 65.06 um2 (1.46%), farthest 34.13 um | engine the same counts, farthest 13.38 um; top the same counts, farthest 34.35 um |
| Engine pins and abstract | release 1.1's | hand-off LEF equal to 1.1's (`make check-abstract-release`) | the same |
| Engine utilization, aspect | 52%, <= 1.5 | 52.6% after the scan swap; 1.40 | 52.3% after the scan swap; 1.40 |
| Top outline | 1.25:1, channels <= 12 um | 347.6 x 278.6 um (1.247), 11.86 um | the same |
| SLVT share | <= 32% of cells | 0% at both levels (32,528 and 31,511 cells) | 0% at both levels (32,120 and 31,698 cells) |
| Idle standard-cell power, cluster | <= 15% of the workload's, and below release 1.2's (6.168%) from 1.3 on | 6.11% (4.764 of 77.950 mW); the spare flops draw 0.056 mW of it | 6.16% (4.876 of 79.173 mW) |
| Top's own standard-cell power | below release 1.2's (idle 2.688, workload 5.873 mW) | idle 2.621 mW, workload 5.456 mW | idle 2.673 mW, workload 5.437 mW |
| Static IR drop | 3% per rail: engine 1%, top 2% | engine 0.66%; top 1.11%; both 1.77% | engine 0.67%; top 1.11%; both 1.77% |
| Scan chains | <= 400 flops | engine 242, top 355 (check-floorplan), spare flops included; every chain shifts | the same |
| Yield rules on the routed database | trunks on their layers, padding, reserved tracks | all pass at both levels; longest stub 0.282 um (engine), 0.304 um (top) | all pass at both levels; longest stub 0.363 um (engine), 0.330 um (top) |
| Deck | no judged marker | engine 0; top 0 | engine 0; top 0 |
| Mutants | the sign-off's bars | engine 27 of 30 and 16 of 20; top 28 of 30 and 17 of 20 | engine 27 of 30 and 16 of 20; top 28 of 30 and 16 of 20 |

Figures come from the runs in `runs/table.rst`, each with its record in `runs/`, and
`runs/signoff.csv` holds the sign-off's recorded figures. The register and L1 macros have
typical-only timing views (derated by 10%) and the stated power of 1.5 and 3 mW, so every
figure that includes them (timing through a macro, power, drop) is an estimate.

## Signed off and open

Signed off: release 1.4 at both levels (run `release-1.4`), and releases 1.3, 1.2, 1.1 and
1.0 before it.

Open: nothing; `signoff/pending` is empty.

Known weaknesses, not on the open list:
- The lanes check judges the workload at three lanes against 85% of the 8 of 9 lane slots
  that a vl = 8 kernel can fill (75.6% of the nominal peak); at the nominal peak it reaches
  81.03%.
- The deck samples part of each die (36 of 117 windows in the engine, 196 of 980 at the top).
- The timing views of the register and L1 macros are typical only; the derate on them does
  not reach the engine's own Liberty views.
- The cluster's idle figure takes combinational activity from the timer's propagation, so
  the ratio is an estimate on the low side.
- The flow's repairs see no slew on the scan enable and test mode trees, which the case
  analysis holds constant; the routed-database ECO stage repairs them with the two ports free.
- The top keeps less hold slack than release 1.2's (+7.4 ps at FF at sign-off, against
  +10.5), since its hold repairs no longer pad ends that meet their margin.
- The top's tree clocks its registers later than the engines' flops (431 ps against about
  387 ps on average at SS in release 1.3), so paths from input ports into the port slices need hold
  buffers, and flat timing counts the port budgets from a mean clock arrival 16 ps earlier
  than the top's own. The ECO stage gives the 2,026 registers that capture input ports 8 ps
  more hold margin than the constraints for that reason (`doc/timing_closure.rst`); the tree
  itself is not rebuilt to the engines' insertion delay.
- The top's clock stage keeps each trunk load 1 um from its driver's output pin, since the
  router joins close pins below the clock layers (`doc/yield_rules.rst`); the engine's has no
  such step, and its routed database passes with eleven pairs closer than that.
- Mutants of the top that survive: two cannot be reached by a legal instruction (proofs in
  `runs/2026-12-20-mutants-closure.rst`). A third, new in release 1.4, holds the load-store
  unit's `writes_full` at 0: the crossbar never lets 15 writes be owed, so no bench at the top
  can see it. The engine benches' self-test catches it at a write-done delay of 20.
- The top's sign-off counts each engine at 17.97 mW, from release 1.2's engine. Release
  1.4's engine draws 9.061 mW in its standard cells against 8.968, so the cluster's power
  figure is 0.37 mW (0.3%) low, and its drop figures slightly low.
- The engine benches check the count of writes and their order at the L1 port, not the store
  addresses and data, and the beat bench counts `status_dotp` cycles, not result values.
- The top's route stage routes a trunk net again when it leaves the clock layers away from a
  pin; in run release-1.4 it found none, so the second routing has run only by hand, on the
  database of the trial that showed the fault (`runs/2026-12-22-release-1.4-run.rst`).

## Hand-off views

`make handoff` builds the views of the head's release into `build/handoff`. It holds, from
the routed databases, for `engine` and `cluster`: the GDS, the LEF abstract with the reserved
M6 and M7 tracks left open, Liberty and SPEF for each corner (each written in a session of
its own), the netlist, the SDC of each mode with the clock arrivals resolved to numbers, the
list of spare cells (instance, cell, position, orientation), and a checksum list that names
the commit and the run. `make check-abstract-tracks` confirms on the abstracts that every
reserved track is open and every other track obstructed, `make check-abstract-release` that
the engine's abstract is release 1.1's, and `make check-handoff-integration` loads the
cluster's views into a die of their own. `doc/integration.rst` gives the pin map, clocks and
resets, budgets, supply, reserved tracks, scan, the spare cells and the drop budget. Earlier
releases' views are built from their release commits (Releases, above).

## Using it

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their versions and steps,
and OpenROAD, OpenSTA, KLayout and Verilator from the open-source flow. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied here.

| Command | Does |
|---|---|
| `scripts/ci.sh` | the test command, in three lanes side by side: lock, design, bench and coverage of both levels, the top's mutants, the engine through placement, equivalence, early sign-off of both levels, the probe bench, the four-state reset check, every bench run at two, three and four lanes, the engine benches, the arithmetic unit's equivalence at two and four lanes, the yield rules against the kit, floorplan and scan targets, and each own check on its bad cases |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, every own check, the hand-off views and the pictures, failing at the end with the list of what failed; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make finish-engine views-engine`, `make finish-cluster views-cluster` | a level to GDS and the views the top reads |
| `make signoff-engine`, `make signoff-cluster` | `signoff run` on a level |
| `make handoff` | the hand-off views and spare lists |
| `make check-fourstate`, `check-probes`, `check-lanes`, `check-scan-engine`, `check-scan-cluster`, `check-rules-engine`, `check-rules-cluster`, `check-floorplan-engine`, `check-floorplan-cluster`, `check-spares-engine`, `check-spares-cluster`, `check-flat-timing`, `check-targets`, `check-abstract-tracks`, `check-abstract-release`, `check-handoff-integration`, `check-engine-benches`, `equiv-arith-lanes` | an own check; each has a self-test on its bad cases (`-selftest`) |
| `make eco-engine` and the other `eco-` targets | a functional ECO on the routed layouts, while a change list is pending (`doc/eco.rst`) |
| `make pictures` | the pictures in `doc/images` |
| `make report-buffers`, `make report-run-figures` | reports for the run records: the top's rebuffer and hold cells by class, and the sign-off runs' slack and worst paths |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit b71a5c5, release 1.4's mends of the store fence and the
three-lane BF16 beats (`doc/design_review.rst`, R22, R23), after release 1.2's freeze at
6123ae5 (the head's scale fetch by the plan's rule) and release 1.1's patches at 798e8ee
(R16, R17); 6d843c2 after it changes only a comment of the AXI port. An RTL change needs a reason from a report, a review or a failing test, named in
its commit. The outlines are fixed in the floorplans and stand in the limits as goals on
`die_area_um2`, and the engine's pins are placed from release 1.1's list
(`flow/engine/pins.txt`, written by `scripts/freeze_pins.py`):

| Level | Die (um) | Die area (um2) | Basis |
|---|---|---|---|
| `vpu_engine` | 89.712 x 125.550 (aspect 1.40) | 11,263.3 | 29,031 synthesized cells at 52% after the scan swap (52.5% measured) |
| `vpu_cluster` | 347.568 x 278.640 (1.247:1) | 96,846.4 | four engines and 16 banks, channels of 11.86 um |
