include = "signoff/vpu_cluster.limits.toml"
design = "designs/vpu_cluster.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the AXI port ends each write burst by counting AWLEN + 1 beats, as interface.rst states, so WLAST carries nothing it needs"

[[mode]]
name = "func"
sdc = ["constraints/vpu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "vpu_engine"
lef = "build/engine/views/vpu_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/views/vpu_engine_slow.lib", typical = "build/engine/views/vpu_engine_typical.lib", fast = "build/engine/views/vpu_engine_fast.lib" }

# functional port budgets apply to the shift period too, so that no port is left unclocked
[[timing.port]]
name = ["issue_*", "result_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer in the domain it resets (u_core_reset_sync, u_ring_reset_sync, u_crossing_reset_sync)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan-only path: the engines' chain heads take scan_in only while scan_en is 1; in func scan_en = 0 holds every scan flop on its data input, so the port is a false path there (constraints/vpu_cluster.func.sdc) and is timed against clk in the shift mode alone (vpu_cluster.shift.sdc, 40% of the period)"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_ring.request"]
reason = "ring request into the core domain (u_crossing_core.u_req_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_core.acknowledge"]
reason = "core acknowledge into the ring domain (u_crossing_ring.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data"]
reason = "request fields held by the ring side while request is high, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.response_status", "u_crossing_core.response_data"]
reason = "response held by the core side while acknowledge is high, captured when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from = ["cluster_id"]
reason = "strap of the chip, stable while either reset is released"


[[coverage.exclude]]
module = "vpu_ring_node"
text = ["default: state <= IDLE;"]
reason = "the state register is reset to IDLE and every transition names one of the seven states, so code 7 never occurs"

[[coverage.exclude]]
module = "vpu_ring_regs"
text = ["else if (counters_run)"]
reason = "the counter clock gate opens only while the counters run, are cleared or are in reset, or with test_mode, so the final else of each counter update is reached in scan mode alone"

# The top's own standard cells: release 1.1's 4,825 um2 plus the 65 um2 of the spare groups
# that release 1.2 added. Release 1.2 held 5,428 um2, most of it repeaters that timing-driven
# placement had put in for a placement without a clock tree (doc/timing_closure.rst,
# section "Repairs at placement").
[[goal]]
figure = "cell_area_um2"
max = 4890.0

# feed points where the chip's bumps would sit: each rail every 48 um on its M9 straps,
# three points along the strap under a 16 um pad, the VSS columns 15.2 um east of VDD's
[power]
# Each engine draws the standard-cell power of its own sign-off run (run release-1.2-clean on
# 3a3997b, whose engine release 1.3 keeps: 40.177 mW at TT on the sustained workload, of
# which 31.208 mW are its register macros' Liberty power, so 8.968 mW of standard cells)
# plus the stated 1.5 mW for each of its six register macros: 8.968 + 6 x 1.5 = 17.97 mW.
# The engine's own run counts each macro's Liberty internal power as well (40.2 mW per
# engine); the drop at that figure is recorded beside this one.
macro_mw.vpu_engine = 17.97
sources.VDD = [
    ["M9", 19.08, 13.00], ["M9", 19.08, 20.00], ["M9", 19.08, 27.00], ["M9", 19.08, 61.00],
    ["M9", 19.08, 68.00], ["M9", 19.08, 75.00], ["M9", 19.08, 109.00], ["M9", 19.08, 116.00],
    ["M9", 19.08, 123.00], ["M9", 19.08, 157.00], ["M9", 19.08, 164.00], ["M9", 19.08, 171.00],
    ["M9", 19.08, 205.00], ["M9", 19.08, 212.00], ["M9", 19.08, 219.00], ["M9", 19.08, 253.00],
    ["M9", 19.08, 260.00], ["M9", 19.08, 267.00], ["M9", 67.08, 13.00], ["M9", 67.08, 20.00],
    ["M9", 67.08, 27.00], ["M9", 67.08, 61.00], ["M9", 67.08, 68.00], ["M9", 67.08, 75.00],
    ["M9", 67.08, 109.00], ["M9", 67.08, 116.00], ["M9", 67.08, 123.00], ["M9", 67.08, 157.00],
    ["M9", 67.08, 164.00], ["M9", 67.08, 171.00], ["M9", 67.08, 205.00], ["M9", 67.08, 212.00],
    ["M9", 67.08, 219.00], ["M9", 67.08, 253.00], ["M9", 67.08, 260.00], ["M9", 67.08, 267.00],
    ["M9", 115.08, 13.00], ["M9", 115.08, 20.00], ["M9", 115.08, 27.00], ["M9", 115.08, 61.00],
    ["M9", 115.08, 68.00], ["M9", 115.08, 75.00], ["M9", 115.08, 109.00], ["M9", 115.08, 116.00],
    ["M9", 115.08, 123.00], ["M9", 115.08, 157.00], ["M9", 115.08, 164.00], ["M9", 115.08, 171.00],
    ["M9", 115.08, 205.00], ["M9", 115.08, 212.00], ["M9", 115.08, 219.00], ["M9", 115.08, 253.00],
    ["M9", 115.08, 260.00], ["M9", 115.08, 267.00], ["M9", 163.08, 13.00], ["M9", 163.08, 20.00],
    ["M9", 163.08, 27.00], ["M9", 163.08, 61.00], ["M9", 163.08, 68.00], ["M9", 163.08, 75.00],
    ["M9", 163.08, 109.00], ["M9", 163.08, 116.00], ["M9", 163.08, 123.00], ["M9", 163.08, 157.00],
    ["M9", 163.08, 164.00], ["M9", 163.08, 171.00], ["M9", 163.08, 205.00], ["M9", 163.08, 212.00],
    ["M9", 163.08, 219.00], ["M9", 163.08, 253.00], ["M9", 163.08, 260.00], ["M9", 163.08, 267.00],
    ["M9", 211.08, 13.00], ["M9", 211.08, 20.00], ["M9", 211.08, 27.00], ["M9", 211.08, 61.00],
    ["M9", 211.08, 68.00], ["M9", 211.08, 75.00], ["M9", 211.08, 109.00], ["M9", 211.08, 116.00],
    ["M9", 211.08, 123.00], ["M9", 211.08, 157.00], ["M9", 211.08, 164.00], ["M9", 211.08, 171.00],
    ["M9", 211.08, 205.00], ["M9", 211.08, 212.00], ["M9", 211.08, 219.00], ["M9", 211.08, 253.00],
    ["M9", 211.08, 260.00], ["M9", 211.08, 267.00], ["M9", 259.08, 13.00], ["M9", 259.08, 20.00],
    ["M9", 259.08, 27.00], ["M9", 259.08, 61.00], ["M9", 259.08, 68.00], ["M9", 259.08, 75.00],
    ["M9", 259.08, 109.00], ["M9", 259.08, 116.00], ["M9", 259.08, 123.00], ["M9", 259.08, 157.00],
    ["M9", 259.08, 164.00], ["M9", 259.08, 171.00], ["M9", 259.08, 205.00], ["M9", 259.08, 212.00],
    ["M9", 259.08, 219.00], ["M9", 259.08, 253.00], ["M9", 259.08, 260.00], ["M9", 259.08, 267.00],
    ["M9", 307.08, 13.00], ["M9", 307.08, 20.00], ["M9", 307.08, 27.00], ["M9", 307.08, 61.00],
    ["M9", 307.08, 68.00], ["M9", 307.08, 75.00], ["M9", 307.08, 109.00], ["M9", 307.08, 116.00],
    ["M9", 307.08, 123.00], ["M9", 307.08, 157.00], ["M9", 307.08, 164.00], ["M9", 307.08, 171.00],
    ["M9", 307.08, 205.00], ["M9", 307.08, 212.00], ["M9", 307.08, 219.00], ["M9", 307.08, 253.00],
    ["M9", 307.08, 260.00], ["M9", 307.08, 267.00],
]
sources.VSS = [
    ["M9", 34.28, 37.00], ["M9", 34.28, 44.00], ["M9", 34.28, 51.00], ["M9", 34.28, 85.00],
    ["M9", 34.28, 92.00], ["M9", 34.28, 99.00], ["M9", 34.28, 133.00], ["M9", 34.28, 140.00],
    ["M9", 34.28, 147.00], ["M9", 34.28, 181.00], ["M9", 34.28, 188.00], ["M9", 34.28, 195.00],
    ["M9", 34.28, 229.00], ["M9", 34.28, 236.00], ["M9", 34.28, 243.00], ["M9", 82.28, 37.00],
    ["M9", 82.28, 44.00], ["M9", 82.28, 51.00], ["M9", 82.28, 85.00], ["M9", 82.28, 92.00],
    ["M9", 82.28, 99.00], ["M9", 82.28, 133.00], ["M9", 82.28, 140.00], ["M9", 82.28, 147.00],
    ["M9", 82.28, 181.00], ["M9", 82.28, 188.00], ["M9", 82.28, 195.00], ["M9", 82.28, 229.00],
    ["M9", 82.28, 236.00], ["M9", 82.28, 243.00], ["M9", 130.28, 37.00], ["M9", 130.28, 44.00],
    ["M9", 130.28, 51.00], ["M9", 130.28, 85.00], ["M9", 130.28, 92.00], ["M9", 130.28, 99.00],
    ["M9", 130.28, 133.00], ["M9", 130.28, 140.00], ["M9", 130.28, 147.00], ["M9", 130.28, 181.00],
    ["M9", 130.28, 188.00], ["M9", 130.28, 195.00], ["M9", 130.28, 229.00], ["M9", 130.28, 236.00],
    ["M9", 130.28, 243.00], ["M9", 178.28, 37.00], ["M9", 178.28, 44.00], ["M9", 178.28, 51.00],
    ["M9", 178.28, 85.00], ["M9", 178.28, 92.00], ["M9", 178.28, 99.00], ["M9", 178.28, 133.00],
    ["M9", 178.28, 140.00], ["M9", 178.28, 147.00], ["M9", 178.28, 181.00], ["M9", 178.28, 188.00],
    ["M9", 178.28, 195.00], ["M9", 178.28, 229.00], ["M9", 178.28, 236.00], ["M9", 178.28, 243.00],
    ["M9", 226.28, 37.00], ["M9", 226.28, 44.00], ["M9", 226.28, 51.00], ["M9", 226.28, 85.00],
    ["M9", 226.28, 92.00], ["M9", 226.28, 99.00], ["M9", 226.28, 133.00], ["M9", 226.28, 140.00],
    ["M9", 226.28, 147.00], ["M9", 226.28, 181.00], ["M9", 226.28, 188.00], ["M9", 226.28, 195.00],
    ["M9", 226.28, 229.00], ["M9", 226.28, 236.00], ["M9", 226.28, 243.00], ["M9", 274.28, 37.00],
    ["M9", 274.28, 44.00], ["M9", 274.28, 51.00], ["M9", 274.28, 85.00], ["M9", 274.28, 92.00],
    ["M9", 274.28, 99.00], ["M9", 274.28, 133.00], ["M9", 274.28, 140.00], ["M9", 274.28, 147.00],
    ["M9", 274.28, 181.00], ["M9", 274.28, 188.00], ["M9", 274.28, 195.00], ["M9", 274.28, 229.00],
    ["M9", 274.28, 236.00], ["M9", 274.28, 243.00], ["M9", 322.28, 37.00], ["M9", 322.28, 44.00],
    ["M9", 322.28, 51.00], ["M9", 322.28, 85.00], ["M9", 322.28, 92.00], ["M9", 322.28, 99.00],
    ["M9", 322.28, 133.00], ["M9", 322.28, 140.00], ["M9", 322.28, 147.00], ["M9", 322.28, 181.00],
    ["M9", 322.28, 188.00], ["M9", 322.28, 195.00], ["M9", 322.28, 229.00], ["M9", 322.28, 236.00],
    ["M9", 322.28, 243.00],
]
