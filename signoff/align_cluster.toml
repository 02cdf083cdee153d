include = "signoff/align_cluster.limits.toml"
design = "designs/align_cluster.json"

[files]
synth = "build/align_cluster/synth/synth.v"
def = "build/align_cluster/pnr/3_place.def"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "align_lane"
lef = "build/align_lane/pnr/align_lane.lef"

[[macro]]
name = "align_frontend"
lef = "build/align_frontend/pnr/align_frontend.lef"

[[mode]]
name = "func"
sdc = ["constraints/align_cluster.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/align_cluster.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow"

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
load_ff = 5
