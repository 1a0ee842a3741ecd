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

The pictures were drawn by `make pictures` from the GDS and DEF of the run named below.

**Release 1.0: signed off at both levels** on commit bf6e7c3 (`make signoff` from a clean
checkout, `SIGNOFF_FLAGS=--record`, run `final-signoff`, record
`runs/2026-12-20-closure-full-run.rst`): `vpu_engine` SIGNOFF PASS, `vpu_cluster` SIGNOFF PASS.
The release runs (`signoff run --release`) on the same build gave `vpu_engine` SIGNOFF PASS
and `vpu_cluster` SIGNOFF PASS, with nothing open. One own target stays open in
`signoff/pending` with its cause: the workload at three lanes, which the built design (two
lanes) does not use. The figures below come from that run and commit unless a row names
another.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +11.6 ps; top +29.0 ps; flat +11 ps | sign-off of each level in the full run (bf6e7c3); check-flat-timing on the same layouts |
| Hold, every mode and corner | slack >= 0 | engine +13.5 ps (FF, both modes); top +7.5 ps (FF, both modes); flat +9 ps (func FF), +12 ps (shift FF) | as above |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, 7.57 products per engine and cycle, LANES = 2) on the RTL and on the final netlists in gate simulation; 85.53% at LANES = 4 and a wrong result at LANES = 3 on the RTL | bench `test=workload` in both sign-offs (bf6e7c3); `make check-lanes` (43a67a0 and bf6e7c3) |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv` with fresh, never-used or evicted scales) | bench `test=latency` (20 and 21 cycles to the dependent `vmv.x.s` result, less its 9-cycle read path) and the probe bench's count at the register file |
| L1 load to register write | <= 10 cycles | at most 10 | bench `test=latency`: 21 cycles to the dependent result against a bound of 23 |
| Engine cells | about 24,000 (LANES 2 to 4) | 29,031 synthesized at LANES = 2, 32,103 placed | engine sign-off (bf6e7c3) |
| Engine utilization, aspect | 52%, <= 1.5 | 52.5% after the scan swap, 55.3% routed; 89.7 x 125.6 um, 1.40 | check-floorplan-engine and check-targets (bf6e7c3) |
| Top outline | 1.25:1, channels <= 12 um | 347.6 x 278.6 um (1.247), 11.86 um | check-floorplan-cluster and check-targets (bf6e7c3) |
| SLVT share | <= 32% of cells | 0% at both levels (32,103 and 35,626 cells) | check-targets (bf6e7c3) |
| Idle standard-cell power, cluster | <= 15% of the workload's | 5.4% (4.210 of 77.396 mW), an estimate on the low side (see the record); recorded per level: top 44.9%, four engines 2.5% | check-targets (bf6e7c3), TT, method in `runs/2026-12-20-cluster-idle-power.rst` |
| Static IR drop | 3% per rail: engine 1%, top 2% | engine 0.67%; top 0.89% (VDD), 1.10% (VSS); both 1.77% on the worse rail | sign-off of each level (bf6e7c3), `runs/2026-12-20-top-ir-closure.rst` |
| Scan chains | <= 400 flops | engine 240, top 352 | check-floorplan-engine, check-floorplan-cluster (bf6e7c3) |
| Yield rules on the routed database | trunks on their layers, padding, reserved tracks | engine: all pass; top: all pass (longest trunk stub 0.444 um) | check-rules-engine, check-rules-cluster (bf6e7c3) |
| Deck | no judged marker | engine 0 (15,361 stock markers); top 0 (85,039 stock markers) | sign-off drc of each level (bf6e7c3) |
| Routing layers | engine M1-M6, top M1-M7 | none above; 0 router markers at both levels | sign-off routing check at both levels |
| Mutants | the sign-off's bars | engine 27 of 30 and 16 of 20; top 27 of 30 and 17 of 20 | sign-off mutants (bf6e7c3), `runs/2026-12-20-mutants-closure.rst` |

Figures come from the runs in `runs/table.rst`, each with its record in `runs/`, and
`runs/signoff.csv` holds the sign-off's recorded figures. The register and L1 macros have
typical-only timing views (derated by 10%) and the stated power of 1.5 and 3 mW, so every
figure that includes them (timing through a macro, power, drop) is an estimate.

## Signed off and open

Signed off (runs on bf6e7c3 unless named):
- both levels, `SIGNOFF PASS` in the full run and in the release runs; the levels check at
  the top finds the engine's own PASS run on the same GDS;
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ring_registers.rst`), the
  review table (`doc/design_review.rst`, items R1 to R15), the integration notes
  (`doc/integration.rst`) and the yield rules (`doc/yield_rules.rst`);
- the RTL of both levels (`rtl/`), frozen, with the reference model and the testbench,
  passing at both levels on the RTL and on the synthesized and final netlists; coverage 100%
  of lines and branches at both levels (two reasoned exclusions at the top); mutants at the
  sign-off's bars (engine 27 of 30 and 16 of 20, top 27 of 30 and 17 of 20);
- the ECO stage on each routed database (`flow/eco.tcl`), which kept 10 ps of hold in the
  engine and found nothing to repair at the top;
- the own checks, each seen to fail on its committed bad cases: floorplan and scan targets,
  four-state reset, scan shift through every chain of both levels, routed-database yield
  rules, the yield rules against the kit, flat timing across the hierarchy, the probe bench
  with its clock-gate assertions, the abstracts' reserved tracks and the integration session
  of the hand-off views, and the targets the sign-off does not measure (`make check-targets`,
  16 of 16).

Open, each in `signoff/pending` with its figure and cause:
- the sustained workload at LANES = 3 gives wrong results on the RTL (33.38% of peak): the
  arithmetic unit takes a beat's register row from the beat's first element, so with three
  lanes elements 4 and 5 overwrite elements 0 and 1. LANES = 2 (the built design, 94.68%)
  and LANES = 4 (85.53%) pass, so throughput scales from two lanes to four but not through
  three (`make check-lanes`).

Known weaknesses, not on the open list:
- The deck samples part of each die (36 of 117 windows in the engine, 196 of 980 at the top).
- The timing views of the register and L1 macros are typical only; the derate on them does
  not reach the engine's own Liberty views.
- The cluster's idle figure takes combinational activity from the timer's propagation, which
  puts the four engines' workload power well above their sign-off's, so the ratio is an
  estimate on the low side (about 10% against the recorded workload figures).
- `vpu_arith.v` marks as used the scale-buffer entry that a beat does not use, which blocks a
  scale prefetch while beats run. No result is wrong, and the RTL is frozen.
- Three mutants of the top survive the sign-off's draw: two cannot be reached by a legal
  instruction (proofs in `runs/2026-12-20-mutants-closure.rst`) and one (`vpu_mx_align.v`,
  a NaN accumulator also marked infinite) was not reworked. Three power-only mutants that
  the draw cannot see are caught by the probe bench.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the routed databases, into
`build/handoff/engine` and `build/handoff/cluster`: the GDS, the LEF abstract with the
reserved M6 and M7 tracks left open, Liberty and SPEF for each corner (each written in a
session of its own), the netlist, the SDC of each mode with the clock arrivals resolved to
numbers, and a checksum list that names the commit and the run. `make
check-abstract-tracks` confirms on the abstracts that every reserved track is open and every
other track obstructed, and `make check-handoff-integration` loads the cluster's views into a
die of their own. `doc/integration.rst` gives the pin map, clocks and resets, budgets,
supply, reserved tracks, scan and the drop budget.

## Using it

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` with their versions and steps,
and OpenROAD, OpenSTA, KLayout and Verilator from the open-source flow. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied here.

| Command | Does |
|---|---|
| `scripts/ci.sh` | the test command, in three lanes side by side: lock, design, bench and coverage at both levels, the top's mutants, the engine through placement, equivalence, early sign-off of both levels, the probe bench, the four-state reset check, the workload at two and four lanes, the yield rules against the kit, floorplan and scan targets, and each own check on its bad cases |
| `make signoff` | every level from the sources to GDS, `signoff run` on each, the own checks, the hand-off views and the pictures, failing at the end with the list of what failed; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make finish-engine views-engine`, `make finish-cluster views-cluster` | a level to GDS and the views the top reads |
| `make signoff-engine`, `make signoff-cluster` | `signoff run` on a level |
| `make handoff` | the hand-off views of both levels |
| `make check-fourstate check-probes check-lanes check-scan-engine check-scan-cluster` | the own simulation checks |
| `make check-rules-engine check-rules-cluster check-floorplan-engine check-floorplan-cluster check-flat-timing check-targets check-rule-restrictions check-abstract-tracks check-handoff-integration` | the own layout, timing, target and view checks |
| `make pictures` | the layout and placement pictures in `doc/images` |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit 8a5968d (the store fence). An RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outlines are fixed in the
floorplans and stand in the limits as goals on `die_area_um2`:

| Level | Die (um) | Die area (um2) | Basis |
|---|---|---|---|
| `vpu_engine` | 89.712 x 125.550 (aspect 1.40) | 11,263.3 | 29,031 synthesized cells at 52% after the scan swap (52.5% measured) |
| `vpu_cluster` | 347.568 x 278.640 (1.247:1) | 96,846.4 | four engines and 16 banks, channels of 11.86 um |
