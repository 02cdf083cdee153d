# top grid above M7, revised on the routed top (floorplan document, Top grid above M7)
export GRID_STRAP_WIDTH = 2.0
export GRID_M8_ADDED = 3
export GRID_EDGE_MARGIN = 1.0
