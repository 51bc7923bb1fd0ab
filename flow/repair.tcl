# ============================================================================
# repair.tcl  Port buffers and electrical repair after placement
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 5_1_global_place
read_constraints
estimate_parasitics -placement

# Port buffers of four times drive, because the smallest one took 0.6 ns
# to drive the wire from a west pin into the loader.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Synthesis leaves one tie cell of each kind, whose nets span the die.
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
join_pass_regions
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# New buffers join the supply nets by the rules stored with the grid.
global_connect

report_stage 5_2_repair
save_stage 5_2_repair
