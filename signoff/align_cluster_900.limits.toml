kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice its 8,000-cell estimate
cells = 16000

[limits]
# 3% a rail in all, shared out as 2.25% here and 0.75% in each partition
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 900 MHz at SS: the faster speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west stream: the dispatcher sits across the die, for the ready as for the data
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# east stream: the aggregator abuts
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 5

# register ring: 40% of the ring period outside
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 40]
load_ff = 5

# sustained throughput: one 80-event window per lane every 500 cycles
[[goal]]
figure = "bench_window_cycles"
max = 500

# outline frozen with the rtl: 410.4 x 205.2 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 84215
