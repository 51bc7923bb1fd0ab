# ============================================================================
# eco.tcl  Timing repair on the routed block
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage_corners 7_2_detail_route
set ::clock_tree_built 1
read_constraints

# ---- Extracted parasitics --------------------------------------------------------------
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::flow_corners { read_corner_spef $spef $corner }
}
extract_corners $out/7_3_eco.routed.spef
report_stage 7_3_eco_routed extracted
report_units 7_3_eco_routed

# ---- Repair ----------------------------------------------------------------------------
# The cells as routed, so that the unchanged ones can be held in place.
set routed [dict create]
foreach inst [[block] getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Cells of an unchanged master are locked while the new and resized ones
# are legalized. The legalizer would otherwise turn every mirrored cell
# back to its row's orientation and move its pins under the routing.
set status [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status { [[block] findInst $name] setPlacementStatus $placement }
check_placement -verbose

# ---- Wires ---------------------------------------------------------------------------------
# The detailed router cannot take the wires of a routed block as they are:
# with only the touched nets cleared it read 683,788 violations after two
# iterations (run r27), and before that it stopped on wires at the SRAM
# and block pins (DRT-1010). Every signal wire is cleared instead, and the
# block is routed again from its guides. Unchanged cells stay where they
# were, so their guides still hold, and the incremental global route gives
# the changed nets new ones.
set cleared 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"

# The trunk rule is off for the global router, as in the first global route.
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [clock_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/7_3_eco.congestion.rpt
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
global_connect

route_details 7_3_eco
save_stage 7_3_eco

# ---- Timing after the round ------------------------------------------------------------------
extract_corners $out/7_3_eco.spef
report_stage 7_3_eco extracted
report_units 7_3_eco
