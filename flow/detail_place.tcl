# ============================================================================
# detail_place.tcl  Legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 5_2_repair
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets by the rules stored with the grid.
global_connect

report_stage 5_3_detail_place
report_units 5_3_detail_place
save_stage 5_3_detail_place
save_picture 5_3_detail_place
