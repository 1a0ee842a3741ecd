# Legnano-VPU

Legnano-VPU is one cluster of an inference accelerator's vector array: four vector engines
that execute a subset of RVV 1.0 with the VMXDOTP block-scaled (MX) dot-product
instructions, a 32 KiB L1 scratchpad in 16 banks, the crossbar to it, a 128-bit AXI4
subordinate port for the cluster DMA and a node of the chip's 32-bit register ring. It is
implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with the product's yield rules, as an
engine partition (`vpu_engine`) placed four times and a top (`vpu_cluster`).

![The routed engine partition](doc/images/vpu_engine.png)

The picture is the routed engine partition (89.5 x 125.6 um, six register macros at its
centre), drawn by `scripts/picture.tcl` from `build/engine/final.def` of commit 69e425a.

**Status: not signed off.** The engine partition is routed to GDS and passes every layout,
deck and timing check of the sign-off; the top is placed and its back end is in progress.
Open items are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack >= 0 | engine +43.5 ps (sign-off); top -122.7 ps at placement | engine-port-buffers-shift-hold (b2965fd+); placement (3ef86df) |
| Hold at FF | slack >= 0 | engine +8.2 ps (sign-off) | engine-port-buffers-shift-hold (b2965fd+) |
| Sustained MXFP8 workload | >= 85% of peak | 94.68% (17,304 cycles, LANES = 2) | bench `test=workload` (3dec3fd) |
| Issue to accumulator write | <= 12 cycles | 11 (`.vf`), 12 (`.vv`, fresh scales) | engine latency measurement (d63404a) |
| L1 load to register write | <= 10 cycles | 5 to 7 | engine latency measurement (279849f) |
| Engine cells | about 24,000 (LANES 2 to 4) | 28,489 at LANES = 2 | first-synthesis (279849f) |
| Engine utilization, aspect | 52%, <= 1.5 | 54.0% placed, 1.40 | placement (3ef86df) |
| Top outline | 1.25:1, channels <= 12 um | 347.2 x 278.4 um (1.247), 11.88 um | placement (3ef86df) |
| SLVT share | <= 32% of cells | 0% (engine) | engine-first-route (b2965fd+) |
| Idle standard-cell power | <= 15% of workload | 9.8% (engine, upper bound) | engine-idle-power (b2965fd+) |
| Static IR drop | engine 1%, top 2% | engine 0.66%; top 1.5% (estimate) | engine sign-off; top drop analysis (b2965fd) |
| Scan chains | <= 400 flops | engine 240, top 351 | placement (3ef86df) |
| Routing layers | engine M1-M6, top M1-M7 | engine: none above M6 | engine sign-off (b2965fd+) |

Figures come from the runs in `runs/table.rst`; each run's record is in `runs/`.

## Closed and open

Closed: the specification (`doc/`), the RTL of both levels, the reference model and the
testbench (eleven runs), constraints in both modes, the yield-rule script, the flow from
synthesis to a routed and signed-off engine layout, equivalence of the placed engine netlist
with the RTL, and the own checks for the floorplan, scan shift and four-state reset.

Open: the top's clock tree, routing and sign-off; the engine's sign-off on the current RTL;
two testbench runs (`core_reset`, `latency`) whose checks are being aligned with the
specification; coverage and mutants; flat timing across the hierarchy; the routed-database
rule check.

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
