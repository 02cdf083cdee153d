export DESIGN_NAME = align_lane
export SDC_FILE = constraints/align_lane.sdc

# floorplan
export CORE_HEIGHT = 94
export MAX_ROUTING_LAYER = M5
export PE_INSTANCES = g_pe
export FENCE_DENSITY = 0.62

# power grid
export PDN_TCL = flow/pdn_partition.tcl

# scan
export SCAN_CHAINS = 4

# placement: spares beside the drivers of each PE's loop corrections
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_ANCHORS = *.u_recurrence.near_correction[*] *.u_recurrence.far_correction[*]

# setup kept in hand for the rounding ECO on the registers behind both corrections:
# the constraints' 35 ps of uncertainty and the rounding's measured cost plus 15 ps
# (design review, DR-09), 126 ps into the first correction's registers and 106 ps
# into result and stored (loop reserve record)
export LOOP_RESERVE_REGISTERS = g_pe*.u_recurrence.near_correction_q* g_pe*.u_recurrence.result* g_pe*.u_recurrence.stored*
export LOOP_RESERVE_UNCERTAINTY = 176 156 156
# the loop corrections' nets that the rounding ECO reads and drives, kept through
# repair, which otherwise renames some and drops the unread product bits
export KEEP_NETS = *.u_recurrence.near[*] *.u_recurrence.far_distance[*] *.u_recurrence.near_correction[*] *.u_recurrence.far_correction[*] *.u_recurrence.u_near.product[4] *.u_recurrence.u_far.product[4]

# reports
export LOOP_REGISTERS = g_pe*.u_pe.u_recurrence.*
