include = "signoff/vpu_engine.limits.toml"
design = "designs/vpu_engine.json"

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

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
