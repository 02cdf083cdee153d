export DESIGN_NAME = align_cluster
export SDC_FILE = constraints/align_cluster.sdc
export BLOCKS = align_frontend align_lane

# floorplan
export CORE_ASPECT_RATIO = 0.5
export CHANNEL_WIDTH = 12
# rows west of the front end for the west ports' buffers (floorplan document, Top)
export WEST_STRIP = 4.32
export MAX_ROUTING_LAYER = M7
export RING_INSTANCES = u_ring*
export RING_DEPTH = 6

# inputs get a buffer beside the pin where their first cell stands further away
export PORT_BUFFER_INPUT_REACH = 20

# power grid
export PDN_TCL = flow/pdn_top.tcl

# scan
export SCAN_CHAINS = 2
export SCAN_FIRST_BIT = 20

# setup repair by sizing and swaps alone: a buffering move at the top once fed a
# lane's link input from the wrong register, which the equivalence check caught
export SETUP_REPAIR_ARGS = -skip_buffering
