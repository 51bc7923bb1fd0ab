# ============================================================================
# cts_repair.tcl  Timing repair with the built tree, slow and fast
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage_corners 6_1_cts
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---- Slew, load and setup ---------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
remove_buffer_chains
detailed_placement

# ---- Hold ------------------------------------------------------------------------------------
# Hold is repaired at the fast corner with a margin, because the placement
# estimate reads short wires and the SRAM inputs want 0.34 ns.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_stage 6_2_cts_repair
report_units 6_2_cts_repair
save_stage 6_2_cts_repair
