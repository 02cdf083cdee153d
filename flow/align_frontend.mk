export DESIGN_NAME = align_frontend
export SDC_FILE = constraints/align_frontend.sdc

# floorplan
export MAX_ROUTING_LAYER = M5


# power grid
export PDN_TCL = flow/pdn_partition.tcl
export PDN_BRIDGES = 3

# scan
export SCAN_CHAINS = 4
