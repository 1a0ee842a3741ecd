include = "signoff/vpu_cluster.limits.toml"
design = "designs/vpu_cluster.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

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
lef = "build/engine/vpu_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/vpu_engine_slow.lib", typical = "build/engine/vpu_engine_typical.lib", fast = "build/engine/vpu_engine_fast.lib" }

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
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while shifting every synchronizer flop takes its scan input, so the reset inputs reach no flop"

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
