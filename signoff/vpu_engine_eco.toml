include = "signoff/vpu_engine.limits.toml"
design = "designs/vpu_engine_eco.json"

# The functional ECO of release 1.1 on the routed 1.0 engine: the patched RTL is synthesized
# again for the equivalence check, and the layout is the 1.0 database with four pins
# reconnected and their nets rerouted.
[files]
synth = "build/eco/engine/synth.v"
def = "build/eco/engine/final.def"
gds = "build/eco/engine/final.gds"

# The ECO swaps the hold gates of the two stage_uses flops, so ports, pins, outline, clock
# tree, cell places and the cells themselves stay as in 1.0. Only signal wiring up to M6 may
# differ, M1 included, where the rerouted nets reach their cells' pins; the supply layers
# above stay as they are.
[frozen]
start = "build/engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only ECO of four reconnected pins on the signed-off 1.0 layout"

# no cell is added, removed, resized or moved, and only the four nets whose pins were
# reconnected are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/vpu_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_engine.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Every engine port meets a register of the top within one period. The engine keeps 40% of
# it and leaves 60% to the top's register, channel wiring and repeaters.
[[timing.port]]
name = ["issue_*", "result_*", "l1_*", "status_*", "rst_n", "scan_in*", "scan_out*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"
