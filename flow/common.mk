export PLATFORM = asap7
export PLACE_SITE = asap7sc7p5t
export ASAP7_USE_VT = RVT LVT SLVT

# libraries, slow corner
export TECH_LEF = asap7_tech_1x_201209.lef
export SC_LEF = asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
export LIB_CORNER = SS
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICGx*DC*
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIE_CELLS = TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H

# floorplan
export CORE_UTILIZATION = 52
export MACRO_PLACE_HALO = 2.0 2.0
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2

# scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_FIRST_BIT = 0
export SYNC_FIRST_STAGE = *.stage1*

# placement
export PLACE_DENSITY = 0.66
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# design rules: sign-off's extraction read slews up to 1.7% above the flow's, and
# routing adds more to nets repaired on placed wires, so repair keeps 10% in hand
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# setup repair
export SETUP_REPAIR_ARGS =
