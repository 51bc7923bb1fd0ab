# ============================================================================
# scan_hold.tcl  Hold repair of the shift paths
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

# Functional mode holds scan_en low, so the chains' own paths from each
# flop's output to the next scan input are timed only here.
open_stage_corners 6_2_cts_repair
set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

report_stage 6_3_scan_hold
save_stage 6_3_scan_hold
