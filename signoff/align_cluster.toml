include = "signoff/align_cluster.limits.toml"
design = "designs/align_cluster.json"

[files]
synth = "build/align_cluster/synth/synth.v"
def = "build/align_cluster/route/6_final.def"
gds = "build/align_cluster/route/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "align_lane"
lef = "build/align_lane/views/align_lane.lef"
gds = "build/align_lane/route/6_final.gds"
lib = { slow = "build/align_lane/views/align_lane_ss.lib", typical = "build/align_lane/views/align_lane_tt.lib", fast = "build/align_lane/views/align_lane_ff.lib" }

[[macro]]
name = "align_frontend"
lef = "build/align_frontend/views/align_frontend.lef"
gds = "build/align_frontend/route/6_final.gds"
lib = { slow = "build/align_frontend/views/align_frontend_ss.lib", typical = "build/align_frontend/views/align_frontend_tt.lib", fast = "build/align_frontend/views/align_frontend_ff.lib" }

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

# asynchronous inputs and the ring handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in the domain it resets"

# the outline frozen with the RTL (specification, RTL freeze and outline)
[[goal]]
figure = "die_area_um2"
max = 84215
