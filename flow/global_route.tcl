# ============================================================================
# global_route.tcl  Global routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage_corners 6_3_shift_hold
set ::clock_tree_built 1
read_constraints

# ---- Layers --------------------------------------------------------------------------
# Clock nets keep to Metal4 and Metal5. Metal2 carries the cells' pin
# access and Metal3 the SRAM pin fans, so both give up more capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

# The global router drops a non-default rule where a net crosses congestion
# and starts its iterations again, one net at a time, which did not end in
# run r25. Trunks are routed globally on the default rule, and the rule is
# set again for the detailed router, which keeps their width and spacing.
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [clock_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}

# A few edges may stay over capacity at the link banks' pin fields; they
# are left to the detailed router.
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion -verbose

# ---- Repair on global-route parasitics -------------------------------------------------
# The placement estimate misses the detours and layer changes of the long
# nets between the units and the link column, where single-strength cells
# drove about 1 mm of wire in run r25. Slew and load are repaired first,
# then setup at the slow corner and hold at the fast one, each followed by
# an incremental global route of the nets that changed.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_last_gasp
buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/7_1_global_route.congestion.rpt
check_placement -verbose
global_connect

# ---- Antennas ------------------------------------------------------------------------
# Antenna repair reroutes globally, with the congestion iterations above
# for every diode, and did not finish its first round in 12 minutes in run
# r25. Antennas are repaired after detailed routing instead.
check_antennas -report_file $out/reports/7_1_global_route.antenna.rpt

foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
puts "trunk rule set again on [llength $trunk_nets] nets"

report_stage 7_1_global_route global_routing
report_units 7_1_global_route
save_stage 7_1_global_route
