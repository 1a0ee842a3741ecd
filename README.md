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

The pictures were drawn by `make pictures` from the GDS and DEF of run `release-1.3` on
c1e315a; the spare groups are among the cells marked "other".

**Release 1.3 is the signed-off release.** It was signed off at both levels in one clean
run of `make signoff SIGNOFF_FLAGS=--record` on c1e315a (run `release-1.3`, 14:17 to 15:43
UTC, record `runs/2026-12-21-release-1.3-run.rst`), with the specification's lock in place
before the run started: `vpu_engine` gave SIGNOFF PASS (28 passed) and `vpu_cluster`
SIGNOFF PASS (29 passed, goals 3 of 3 with the top's cell area of 4,529.6 um2 against at
most 4,890), every own check passed, and the run's last line was `make signoff: PASS`. The
release runs on the same build passed: `vpu_engine` 29 passed (record 47 of 47, lock 3 of
3), `vpu_cluster` 30 passed (levels 1 of 1, goals 3 of 3, record 48 of 48, lock 3 of 3).
Release 1.3 keeps release 1.2's
function and engine (the engine's GDS, views and spare list have release 1.2's checksums, and its hand-off SDC files differ only in their header)
and lays the top out again without the repeaters of its timing-driven placement: 461
rebuffer cells against 14,180, 1,179 hold buffers against 2,768, 31,511 placed cells
against 43,289, and a cluster idle ratio of 6.1% against 6.2%. The cause is traced in
`runs/2026-12-21-release-1.3-trace.rst` and described in `doc/timing_closure.rst`.

Release 1.2 was signed off in run `release-1.2-clean` on 3a3997b
(`runs/2026-12-21-release-1.2-clean-run.rst`), and release 1.1 in run `release-1.1-clean`
on 62023a4 (`runs/2026-12-21-release-1.1-clean-run.rst`); their GDS files equal
`runs/release-1.2.sha256` and `runs/release-1.1.sha256`.

## Releases

| Release | Commit | Rebuild from a clean checkout of that commit | Checksums | Signed off |
|---|---|---|---|---|
| 1.0 | ab29291 (layouts of bf6e7c3) | `make finish-engine views-engine finish-cluster views-cluster` | `runs/release-1.0.sha256` | both levels, run final-signoff (`runs/2026-12-20-closure-full-run.rst`) |
| 1.1 | 62023a4 | `make signoff` (builds 1.0, then the ECO into `build/eco`) | `runs/release-1.1.sha256` | both levels, run release-1.1-clean (`runs/2026-12-21-release-1.1-clean-run.rst`) |
| 1.2 | 4485335 (layouts of 3a3997b) | `make signoff` | `runs/release-1.2.sha256` | both levels, run release-1.2-clean (`runs/2026-12-21-release-1.2-clean-run.rst`) |
| 1.3 | 773fa69 (layouts of c1e315a) | `make signoff` | `runs/release-1.3.sha256` | both levels, run release-1.3 (`runs/2026-12-21-release-1.3-run.rst`) |

Release 1.1 was a functional ECO on 1.0's layouts (`doc/eco.rst`). Run release-1.1-clean
rebuilt it from 62023a4 with GDS files equal to its checksum list. Release 1.2's commit
changes only documents and run records against 3a3997b, so `make signoff` there builds the
layouts of run release-1.2-clean; the engine's GDS and views were also equal in the earlier
run release-1.2 on 5a8c4d1. Release 1.3's commit changes only documents, run records and
report targets against c1e315a, so `make signoff` there builds the layouts of run
release-1.3.

## Targets and results

Release 1.2's figures are from run `release-1.2-clean` on 3a3997b and release 1.3's from run
`release-1.3` on c1e315a, unless a row names another run. Release 1.1's are in
`runs/2026-12-21-release-1.2-clean-run.rst`.

| Target | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +18.1 ps; top +38.7 ps; flat +18 ps | engine +18.1 ps; top +12.7 ps; flat +18 ps |
| Hold, every mode and corner | slack >= 0 | engine +13.0 ps; top +10.5 ps (FF, both modes); flat +10 ps (func FF), +11 ps (shift FF) | engine +13.0 ps; top +5.1 ps (FF, both modes); flat +4 ps (func SS), +5 ps (func FF), +6 ps (shift FF) |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, 7.57 products per engine and cycle, LANES = 2) | 94.68% (17,304 cycles) |
| Workload at other lane counts | every bench run passes; rate rises with the lanes | 2 lanes 7.57, 3 lanes 9.72 (81.03% of the nominal peak), 4 lanes 13.68 products per engine and cycle; all 36 runs pass | the same |
| Head scale fetch | as soon as its scale register has no pending write | 0 held (`make check-probes`) | 0 held |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv`) | 11, 12 |
| L1 load to register write | <= 10 cycles | at most 10 | at most 10 (8 in check-targets) |
| Engine cells | about 24,000 (LANES 2 to 4) | 29,004 synthesized; 32,534 in the final DEF without fillers and taps, 390 of them spares | the same engine |
| Top standard-cell area | at most 4,890 um2 (release 1.1's 4,825 and the spare cells' 65), a goal of the sign-off | 5,427.7 um2 | 4,529.6 um2 |
| Top rebuffer cells | at most 7,200 | 14,180 | 461 |
| Top hold buffers | fewer than release 1.2's | 2,768 | 1,179 |
| Top placed cells | | 43,289 | 31,511 |
| Spare cells | groups within 15 um (engine), 35 um (top) of every cell, <= 2% of the cell area | engine 30 groups, 390 cells, 42.43 um2 (0.94%), farthest cell 13.38 um; top 46 groups, 598 cells, 65.06 um2 (1.21%), farthest 34.34 um | engine the same; top 46 groups, 598 cells, 65.06 um2 (1.46%), farthest 34.13 um |
| Engine pins and abstract | release 1.1's | hand-off LEF equal to 1.1's (`make check-abstract-release`) | the same |
| Engine utilization, aspect | 52%, <= 1.5 | 52.6% after the scan swap without spares, 53.0% with them; 1.40 | the same |
| Top outline | 1.25:1, channels <= 12 um | 347.6 x 278.6 um (1.247), 11.86 um | the same |
| SLVT share | <= 32% of cells | 0% at both levels (32,528 and 43,289 cells) | 0% at both levels (32,528 and 31,511 cells) |
| Idle standard-cell power, cluster | <= 15% of the workload's, and below release 1.2's from 1.3 on | 6.2% (4.831 of 78.327 mW), an estimate on the low side | 6.1% (4.764 of 77.950 mW); the spare flops draw 0.056 mW of it |
| Top's own standard-cell power | below release 1.2's | idle 2.688 mW, workload 5.873 mW | idle 2.621 mW, workload 5.456 mW |
| Static IR drop | 3% per rail: engine 1%, top 2% | engine 0.66%; top 1.10%; both 1.77% | engine 0.66%; top 1.11%; both 1.77% |
| Scan chains | <= 400 flops | engine 242, top 355 (check-floorplan), spare flops included; every chain shifts | the same |
| Yield rules on the routed database | trunks on their layers, padding, reserved tracks | all pass at both levels; longest clock stub below the clock layers 0.282 um (engine), 0.352 um (top) | all pass at both levels; longest stub 0.282 um (engine), 0.304 um (top) |
| Deck | no judged marker | engine 0; top 0 | engine 0; top 0 |
| Mutants | the sign-off's bars | engine 27 of 30 and 16 of 20 | engine 27 of 30 and 16 of 20; top 28 of 30 and 17 of 20 |

Figures come from the runs in `runs/table.rst`, each with its record in `runs/`, and
`runs/signoff.csv` holds the sign-off's recorded figures. The register and L1 macros have
typical-only timing views (derated by 10%) and the stated power of 1.5 and 3 mW, so every
figure that includes them (timing through a macro, power, drop) is an estimate.

## Signed off and open

Signed off: release 1.3 at both levels (run `release-1.3`), and releases 1.2, 1.1 and 1.0
before it.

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
- The top keeps less slack than release 1.2's: +12.7 ps of setup at SS and +5.1 ps of hold
  at FF at sign-off, and +4 ps of hold in flat timing (func SS), since its hold repairs no
  longer pad ends that meet their margin.
- The top's tree clocks its registers later than the engines' flops (431 ps against about
  387 ps on average at SS), so paths from input ports into the port slices need hold
  buffers, and flat timing counts the port budgets from a mean clock arrival 16 ps earlier
  than the top's own. The ECO stage gives the 2,026 registers that capture input ports 8 ps
  more hold margin than the constraints for that reason (`doc/timing_closure.rst`); the tree
  itself is not rebuilt to the engines' insertion delay.
- The top's clock stage keeps each trunk load 1 um from its driver's output pin, since the
  router joins close pins below the clock layers (`doc/yield_rules.rst`); the engine's has no
  such step, and its routed database passes with eleven pairs closer than that.
- Mutants of the top that survive: two cannot be reached by a legal instruction (proofs in
  `runs/2026-12-20-mutants-closure.rst`).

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
| `scripts/ci.sh` | the test command, in three lanes side by side: lock, design, bench and coverage of both levels, the top's mutants, the engine through placement, equivalence, early sign-off of both levels, the probe bench, the four-state reset check and every bench run at two, three and four lanes, the yield rules against the kit, floorplan and scan targets, and each own check on its bad cases |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, every own check, the hand-off views and the pictures, failing at the end with the list of what failed; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make finish-engine views-engine`, `make finish-cluster views-cluster` | a level to GDS and the views the top reads |
| `make signoff-engine`, `make signoff-cluster` | `signoff run` on a level |
| `make handoff` | the hand-off views and spare lists |
| `make check-fourstate`, `check-probes`, `check-lanes`, `check-scan-engine`, `check-scan-cluster`, `check-rules-engine`, `check-rules-cluster`, `check-floorplan-engine`, `check-floorplan-cluster`, `check-spares-engine`, `check-spares-cluster`, `check-flat-timing`, `check-targets`, `check-abstract-tracks`, `check-abstract-release`, `check-handoff-integration` | an own check; each has a self-test on its bad cases (`-selftest`) |
| `make eco-engine` and the other `eco-` targets | a functional ECO on the routed layouts, while a change list is pending (`doc/eco.rst`) |
| `make pictures` | the pictures in `doc/images` |
| `make report-buffers`, `make report-run-figures` | reports for the run records: the top's rebuffer and hold cells by class, and the sign-off runs' slack and worst paths |

`build/` holds every result and is never committed.

## RTL freeze

Release 1.2's RTL is frozen at commit 6123ae5 (the head's scale fetch by the plan's rule),
after release 1.1's patches were applied to the sources at 798e8ee (`doc/design_review.rst`,
R16, R17). An RTL change needs a reason from a report, a review or a failing test, named in
its commit. The outlines are fixed in the floorplans and stand in the limits as goals on
`die_area_um2`, and the engine's pins are placed from release 1.1's list
(`flow/engine/pins.txt`, written by `scripts/freeze_pins.py`):

| Level | Die (um) | Die area (um2) | Basis |
|---|---|---|---|
| `vpu_engine` | 89.712 x 125.550 (aspect 1.40) | 11,263.3 | 29,031 synthesized cells at 52% after the scan swap (52.5% measured) |
| `vpu_cluster` | 347.568 x 278.640 (1.247:1) | 96,846.4 | four engines and 16 banks, channels of 11.86 um |
