include = "signoff/align_cluster.limits.toml"
design = "designs/align_cluster_eco.json"

[files]
synth = "build/align_cluster_eco/synth/synth.v"
def = "build/align_cluster_eco/route/7_grid.def"
gds = "build/align_cluster_eco/route/7_grid.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "align_lane"
lef = "build/align_lane_eco/views/align_lane.lef"
gds = "build/align_lane_eco/route/6_final.gds"
lib = { slow = "build/align_lane_eco/views/align_lane_ss.lib", typical = "build/align_lane_eco/views/align_lane_tt.lib", fast = "build/align_lane_eco/views/align_lane_ff.lib" }
report = "build/signoff/align_lane_eco/report.json"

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


[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_ring_node.request", "ring_reset"]
reason = "four-phase handshake of the register ring: request into the core, acknowledge back, each through a two-stage synchronizer; the ring node's reset register into the core's ring hold through one of its own"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_ring_node.reply_data"]
reason = "read data is held in the core while the acknowledge is high and taken by the ring node after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_data", "u_ring_node.header"]
reason = "address, write flag and data are held in the ring node while the request is high and used by the core after its synchronized request"

# IR drop with the supply fed at the bumps, one point a bump on the nearest M9 strap of
# its rail (Aligner cluster architecture, Top grid fed from bumps), at the worst phase of
# make ir-bumps on the base top, whose layout this top copies: VDD bumps at
# x = 48.7 + 50i um and y = 12.5 + 50j um, VSS bumps 25 um off in x and y.
[power]
sources.VDD = [["M9", 59.960, 12.500], ["M9", 59.960, 62.500], ["M9", 59.960, 112.500], ["M9", 59.960, 162.500], ["M9", 109.960, 12.500], ["M9", 109.960, 62.500], ["M9", 109.960, 112.500], ["M9", 109.960, 162.500], ["M9", 159.960, 12.500], ["M9", 159.960, 62.500], ["M9", 159.960, 112.500], ["M9", 159.960, 162.500], ["M9", 209.960, 12.500], ["M9", 209.960, 62.500], ["M9", 209.960, 112.500], ["M9", 209.960, 162.500], ["M9", 259.960, 12.500], ["M9", 259.960, 62.500], ["M9", 259.960, 112.500], ["M9", 259.960, 162.500], ["M9", 309.960, 12.500], ["M9", 309.960, 62.500], ["M9", 309.960, 112.500], ["M9", 309.960, 162.500], ["M9", 359.960, 12.500], ["M9", 359.960, 62.500], ["M9", 359.960, 112.500], ["M9", 359.960, 162.500], ["M9", 384.960, 12.500], ["M9", 384.960, 62.500], ["M9", 384.960, 112.500], ["M9", 384.960, 162.500]]
sources.VSS = [["M9", 31.960, 37.500], ["M9", 31.960, 87.500], ["M9", 31.960, 137.500], ["M9", 31.960, 187.500], ["M9", 81.960, 37.500], ["M9", 81.960, 87.500], ["M9", 81.960, 137.500], ["M9", 81.960, 187.500], ["M9", 131.960, 37.500], ["M9", 131.960, 87.500], ["M9", 131.960, 137.500], ["M9", 131.960, 187.500], ["M9", 181.960, 37.500], ["M9", 181.960, 87.500], ["M9", 181.960, 137.500], ["M9", 181.960, 187.500], ["M9", 231.960, 37.500], ["M9", 231.960, 87.500], ["M9", 231.960, 137.500], ["M9", 231.960, 187.500], ["M9", 281.960, 37.500], ["M9", 281.960, 87.500], ["M9", 281.960, 137.500], ["M9", 281.960, 187.500], ["M9", 331.960, 37.500], ["M9", 331.960, 87.500], ["M9", 331.960, 137.500], ["M9", 331.960, 187.500], ["M9", 381.960, 37.500], ["M9", 381.960, 87.500], ["M9", 381.960, 137.500], ["M9", 381.960, 187.500]]

# The top is not placed or routed again: only the lane's views and layout change, and
# its routed DEF and its DEF with the revised grid are the base's byte for byte (make
# check-eco-frozen). The start is the routed DEF before the grid revision above M7
# (floorplan document, Top grid above M7), which keeps every cell, place, clock tree and
# wire up to M6. M7 is not held, because each V7 array at a new crossing has its M7
# shapes, so the goal on rerouted nets admits the supply nets and no signal net. Signal
# pins are held by the abstract comparison with release 1.4.
[frozen]
start = "build/align_cluster_eco/route/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the ECO revision changes only the lane master, and the top's supply grid is revised above M7 on the base's routed layout"

[[goal]]
figure = "nets_rerouted"
max = 2

# power on the sustained workload, with every memory clocked only when enabled
[[goal]]
figure = "power_mw"
max = 106
