# Legnano-VPU

Legnano-VPU is one cluster of an inference accelerator's vector array: four vector engines
that execute a subset of RVV 1.0 with the VMXDOTP block-scaled (MX) dot-product
instructions, a 32 KiB L1 scratchpad in 16 banks, the crossbar to it, a 128-bit AXI4
subordinate port for the cluster DMA and a node of the chip's 32-bit register ring. It is
implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with the product's yield rules, as an
engine partition (`vpu_engine`) placed four times and a top (`vpu_cluster`).

![The routed cluster](doc/images/vpu_cluster.png)

The routed cluster (347.6 x 278.6 um) on M6 and M7: the four engines with their own M6
wiring in the west two thirds, the mid-height channel, the port strip along the west edge,
and the crossbar and L1 banks in the east third under the top's M7 supply groups. Below,
the routed engine (89.7 x 125.6 um) on M5 and M6, the register file in the middle column:

![The routed engine](doc/images/vpu_engine.png)

Both were drawn by `make pictures` (`scripts/picture.py`) from the GDS of the runs named
below.

**Status: not signed off.** The engine partition passed its sign-off (`SIGNOFF PASS`, run
on commit 4ddcd34, layout of cadad08). The top is routed to GDS without violations, and
its first full sign-off run (commit 678f4ad) passed 26 checks, timing, electrical,
crossings, LVS, bench, gate simulation, coverage and mutants among them, with verdict
`SIGNOFF FAIL` on the static drop (4.80% against its 2% share), deck markers that the top
sees on the engine's macro-pin vias without the pins under them, and the levels check,
because the engine's GDS file was written again after its own run. Open items are listed in `signoff/pending`; the figures
below come from the runs and commits named beside them.

## RTL freeze

The RTL is frozen at commit 8a5968d (the store fence). From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The outlines for
the limits are:

| Level | Die (um) | Die area (um2) | Basis |
|---|---|---|---|
| `vpu_engine` | 89.712 x 125.550 (aspect 1.40) | 11,263.3 | 29,031 synthesized cells, 49.3% of the core at the floorplan (target 52%), 55.0% routed |
| `vpu_cluster` | 347.568 x 278.640 (1.247:1) | 96,846.4 | four engines and 16 banks, channels of 11.86 um |

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +30.6 ps; top +27.8 ps; flat +18 ps | engine sign-off (4ddcd34); top sign-off (678f4ad); check-flat-timing on the same layouts |
| Hold, every mode and corner | slack >= 0 | engine +2.1 ps (shift FF); top +9.5 ps (FF, both modes); flat +9 ps (func FF), +11 ps (shift FF) | as above |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, LANES = 2) on the RTL, and the same on the engine's final netlist in gate simulation (four starts) | bench `test=workload`, engine and top sign-off (4ddcd34, 678f4ad) |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv` with fresh, never-used or evicted scales) | bench `test=latency` (20 and 21 cycles to the dependent `vmv.x.s` result, less its 9-cycle read path) and the probe bench's count at the register file |
| L1 load to register write | <= 10 cycles | at most 10 | bench `test=latency`: 21 cycles to the dependent result against a bound of 23 |
| Engine cells | about 24,000 (LANES 2 to 4) | 29,031 synthesized at LANES = 2 | engine sign-off, figure synth_cells (4ddcd34) |
| Engine utilization, aspect | 52%, <= 1.5 | 49.3% of the core at the floorplan, 55.0% routed; 89.7 x 125.6 um, 1.40 | check-targets, engine sign-off (4ddcd34) |
| Top outline | 1.25:1, channels <= 12 um | 347.6 x 278.6 um (1.247), 11.86 um | check-floorplan-cluster and check-targets (678f4ad) |
| SLVT share | <= 32% of cells | 0% at both levels (31,691 and 35,804 cells) | check-targets (678f4ad) |
| Idle standard-cell power | <= 15% of workload | engine 4.8% (0.424 of 8.889 mW); top 39.2% (2.147 of 5.482 mW), open | check-targets (4ddcd34, 678f4ad), TT |
| Static IR drop | engine 1%, top 2% | engine 0.66%; top 4.43% (VDD), 4.80% (VSS) | engine sign-off (4ddcd34); top sign-off (678f4ad), see `runs/2026-12-20-top-ir-mesh.rst` |
| Scan chains | <= 400 flops | engine 240, top 352 | check-floorplan-engine, check-floorplan-cluster (678f4ad) |
| Yield rules on the routed database | trunks on their layers, padding, reserved tracks | engine: all pass; top: padding and reserved tracks pass, one clock stub of 0.681 um against 0.5 um | check-rules-engine, check-rules-cluster (678f4ad) |
| Routing layers | engine M1-M6, top M1-M7 | engine: none above M6; top: none above M7 (supplies to M9), 0 router violations | sign-off routing check at both levels |

Figures come from the runs in `runs/table.rst`; each run's record is in `runs/`, and
`runs/signoff.csv` holds the sign-off's recorded figures. The register and L1 macros have
typical-only timing views (derated by 10%) and the stated power of 1.5 and 3 mW, so every
figure that includes them (timing through a macro, power, IR drop) is an estimate.

## Closed and open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ring_registers.rst`), the
  review table (`doc/design_review.rst`, items R1 to R15) and the integration notes;
- the RTL of both levels (`rtl/`), frozen, with the reference model and the testbench
  (eleven runs plus the store-fence case, all passing at both levels and on the
  synthesized and final netlists from random and all-ones starts); coverage 100% of lines
  and branches at both levels (two exclusions with their reasons at the top);
- the engine's sign-off (`SIGNOFF PASS`), its hand-off views (LEF, netlist, SPEF, Liberty
  for each corner from a session of its own) and equivalence of its placed netlist with
  the RTL;
- mutants: the engine's own draw 90% of all and 80% of control mutants; the top's 26 of 30 (86.7%) and 14 of 20 (70%), the bars;
- the own checks, each seen to fail on its committed bad case: floorplan and scan targets,
  four-state reset, scan shift through every chain of both levels, routed-database yield
  rules, flat timing across the hierarchy (every mode at SS and FF), the probe bench
  (bank writes behind every fence and write response, no transfer into a reset with a
  random first synchronizer stage) and the targets the sign-off does not measure.

Open (each in `signoff/pending` with its figure):
- the top's static drop, 4.43% (VDD) and 4.80% (VSS) against 2%, and 5.46% for both levels
  against 3%: each engine draws 40.1 mW, of which 22.2 mW is its register macros' Liberty
  internal power counted on top of the stated 1.5 mW per macro, and the M7 groups down to
  the engines are unchanged (`runs/2026-12-20-top-ir-mesh.rst`);
- the top's idle standard-cell power, 39.2% of the workload's against 15%: the pin slices
  and port registers run on the ungated clock;
- 520 deck markers (M4.W.3) at the top, each on a via of the engine's macro grid onto a
  register macro's M4 supply pin, which the top's deck takes without the pin under it
  (`tool:` row; `make check-nested-pins` stands in and finds all 520 on those pins);
- the levels check, failed in the top's run: the engine's GDS file was written again (same
  layout) by the GDS merge change after the engine's PASS run; the engine has since passed
  again on that file (run on a4414dd), which the top's next run must show;
- one clock stub of 0.681 um (limit 0.5 um) on a trunk net between two adjacent tree
  buffers in the top's port strip.

## Using it

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, and OpenROAD, OpenSTA,
KLayout and Verilator from the open-source flow. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

| Command | Does |
|---|---|
| `scripts/ci.sh` | the test command: lock, design, bench and coverage at both levels, the top's mutants, the engine through placement, equivalence, early sign-off of both levels, the probe bench, the four-state reset check, floorplan and scan targets, each own check after its bad cases |
| `make signoff` | every level from the sources to GDS, `signoff run` on each and the own checks, failing at the end with the list of what failed (outside CI) |
| `make place-engine`, `make place-cluster` | synthesis to a placed database |
| `make finish-engine views-engine`, `make finish-cluster views-cluster` | a level to GDS and its hand-off views |
| `make signoff-engine`, `make signoff-cluster` | `signoff run` on a level |
| `make check-fourstate check-probes check-scan-engine check-scan-cluster` | the own simulation checks |
| `make check-rules-engine check-rules-cluster check-flat-timing check-targets check-nested-pins` | the own layout, timing and deck checks |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is never committed.
