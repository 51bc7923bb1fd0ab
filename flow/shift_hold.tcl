# ============================================================================
# shift_hold.tcl  Hold repair in the scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

# The other stages time the functional mode, where test_mode holds the
# reset bypasses shut. Shift mode opens them (sc_rst_n straight into the
# register port's synchronizers, run r27), so its hold is repaired here
# with the shift constraints alone.
open_stage_corners 6_2_cts_repair
set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

report_stage 6_3_shift_hold
save_stage 6_3_shift_hold
