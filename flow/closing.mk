# ports and clock tree
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
# a memory's clock pin loads its gate with 25.6 fF, which the synthesized gate
# drives with a 200 ps slew at SS
export MEMORY_GATE = ICGx5_ASAP7_75t_L
# the gate and its memory's pin take about as long as two levels of the tree
export MEMORY_GATE_LEVELS = 2
export CLOCK_WIRE_LAYER = M5
export HOLD_SLACK_MARGIN = 12
export PORT_BUFFER_REACH = 20
# at SS, which gives about 57 ps at TT, where sign-off allows 60
export CLOCK_SLEW_TARGET = 73

# routing
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SEED = 7
export GLOBAL_ROUTE_SLACK_FLOOR = -60
export GLOBAL_ROUTE_REPAIR_ROUNDS = 3

# finishing
export FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
