include = "signoff/align_lane.limits.toml"
design = "designs/align_lane.json"

[files]
synth = "build/align_lane/synth/synth.v"
def = "build/align_lane/route/6_final.def"
gds = "build/align_lane/route/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/align_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/align_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow"

# port budgets, as the constraints derive them from the top's floorplan
[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.21]
output_ns = [0.0, 0.18]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0, 0.26]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


# power on the sustained workload, with every memory clocked only when enabled
[[goal]]
figure = "power_mw"
max = 16.5
