# ============================================================================
# detail_route.tcl  Detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 7_1_global_route
route_details 7_2_detail_route
save_stage 7_2_detail_route
