# Legnano-VPU

Legnano-VPU is one cluster of an inference accelerator's vector array: four vector engines
that execute a subset of RVV 1.0 with the VMXDOTP block-scaled (MX) dot-product
instructions, a 32 KiB L1 scratchpad in 16 banks, the crossbar to it, a 128-bit AXI4
subordinate port for the cluster DMA and a node of the chip's 32-bit register ring. It is
implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with the product's yield rules, as an
engine partition (`vpu_engine`) placed four times and a top (`vpu_cluster`).

![The routed cluster](doc/images/vpu_cluster.png)

The picture is the routed cluster (347.2 x 278.4 um): the four engines in the west two
thirds, the port strip along the west edge, the L1 banks in the east column and the M8/M9
supply mesh over all. It was drawn by `scripts/picture.tcl` from `build/cluster/final.def`
of the top-route-closure run.

**Status: not signed off.** The engine partition is routed to GDS and passes every
layout, deck and timing check of the sign-off; its open items are the gate simulation and
the run record. The top is routed without violations to GDS and its first
full sign-off run is open on shift-mode hold, port buffers, LVS of the engine cell, scan
crossings and gate simulation. Open items are listed in `signoff/pending`; the figures below
come from the commits named beside them.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +27.4 ps (sign-off); top +5.9 ps placed, +57.4 ps routed and extracted | engine-signoff-after-rtl-fixes (69e425a); top-route-closure (f22bfe4+) |
| Hold, every mode and corner | slack >= 0 | engine +5.3 ps (sign-off, shift FF); top +9.1 ps (flow, func FF), two shift-mode ends miss by up to 61.6 ps at sign-off | engine-signoff-after-rtl-fixes (69e425a); top-route-closure (f22bfe4+) |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, LANES = 2) | bench `test=workload` in the engine sign-off (69e425a) |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv` with fresh scales) | bench `test=latency`: 20 and 21 cycles to the dependent `vmv.x.s` result, less its 9-cycle read path (69e425a) |
| L1 load to register write | <= 10 cycles | at most 10 | bench `test=latency`: 21 cycles to the dependent result against a bound of 23 (69e425a) |
| Engine cells | about 24,000 (LANES 2 to 4) | 28,804 synthesized at LANES = 2 | engine sign-off, figure synth_cells (69e425a) |
| Engine utilization, aspect | 52%, <= 1.5 | 54.1% placed, 55.1% routed; 89.5 x 125.6 um, 1.40 | engine sign-off (69e425a) |
| Top outline | 1.25:1, channels <= 12 um | 347.2 x 278.4 um (1.247), 11.86 um | check-targets on the top floorplan (b2965fd+) |
| SLVT share | <= 32% of cells | 0% at both levels | check-targets (69e425a) |
| Idle standard-cell power | <= 15% of workload | engine 4.3% (0.379 of 8.886 mW, TT) | check-targets with the engine sign-off power (69e425a) |
| Static IR drop | engine 1%, top 2% | engine 0.66%; top 1.80% (flow estimate, all M9 straps fed) | engine sign-off (69e425a); top-route-closure (f22bfe4+) |
| Scan chains | <= 400 flops | engine 240, top 351 | check-targets (69e425a) |
| Yield rules on the routed database | trunks on their layers, padding, reserved tracks | engine and top: all pass (pin stubs at most 0.41 um and 0.19 um, no shape on a reserved track) | check-rules-engine (69e425a), check-rules-cluster (top-route-closure) |
| Routing layers | engine M1-M6, top M1-M7 | engine: none above M6; top: 0 router violations | engine sign-off (69e425a); top-route-closure (f22bfe4+) |

Figures come from the runs in `runs/table.rst`; each run's record is in `runs/`. The
register and L1 macros have typical-only timing views (derated by 10%) and the stated power
of 1.5 and 3 mW, so every figure that includes them (timing through a macro, power, IR drop)
is an estimate.

## Closed and open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/ring_registers.rst`), the
  review table (`doc/design_review.rst`) and the integration notes;
- the RTL of both levels (`rtl/`), the reference model and the testbench (eleven runs, all
  passing at both levels, line and branch coverage of the engine 100%);
- constraints in both modes, the yield-rule script, the flow from synthesis to a routed,
  signed-off engine layout with its hand-off views, and equivalence of the placed engine
  netlist with the RTL;
- mutants at the top level: 26 of 30 over all modules and 14 of 20 in control logic, the
  bars exactly (survivors in `runs/2026-12-20-mutants.rst`);
- the own checks: floorplan and scan targets, four-state reset, scan shift through every
  chain, routed-database yield rules, flat timing across the hierarchy and the targets the
  sign-off does not measure, each with a bad case that it rejects.

Open:
- the top's sign-off: two shift-mode hold ends (up to -61.6 ps), 117 ports without a
  buffer, LVS of the engine cell in the top's GDS, 80 unlisted scan crossings into the
  engines, and flat timing across the hierarchy;
- gate simulation, which fails from random starts because the testbench reads the result
  port before the core reset has acted;
- the RTL freeze, and `runs/signoff.csv` for the sign-off's record check.

## Using it

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, and OpenROAD, OpenSTA,
KLayout and Verilator from the open-source flow. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

| Command | Does |
|---|---|
| `scripts/ci.sh` | the test command: lock, design and bench at both levels, the engine through placement, equivalence, early sign-off of both levels, floorplan and scan targets |
| `make place-engine`, `make place-cluster` | synthesis to a placed database |
| `make finish-engine views-engine` | the engine to GDS and its hand-off views |
| `make signoff-engine` | `signoff run` on the engine |
| `make check-fourstate check-scan-engine` | the own reset and scan checks |

`build/` holds every result and is never committed.
