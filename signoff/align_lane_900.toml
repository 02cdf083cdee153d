include = "signoff/align_lane_900.limits.toml"
design = "designs/align_lane_900.json"

[files]
synth = "build/grade900/align_lane/synth/synth.v"
def = "build/grade900/align_lane/route/6_final.def"
gds = "build/grade900/align_lane/route/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/align_lane.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = 1111 }

[[mode]]
name = "shift"
sdc = ["constraints/align_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = 1111 }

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


# the workload runs the core clock at the grade's period, so that its power is the
# grade's; the other runs keep the bench's own 1.176 ns
[power]
workload = "test=workload,eco +period_ns=1.111"

# power on the sustained workload: release 1.3's clock-driven power scaled by 900/850, with
# about 2.5% for the closure's larger cells (design review, DR-21)
[[goal]]
figure = "power_mw"
max = 17.0
