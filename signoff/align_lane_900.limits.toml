kind = "block"
kit = "asap7"

# planned size, twice the 27,000-cell estimate
cells = 54000

[limits]
# this partition's share of the 3% a rail
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# core clock, 900 MHz at SS: the faster speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline frozen with the rtl: 105.408 x 94.5 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9962
