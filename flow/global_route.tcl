# ============================================================================
# global_route.tcl  Global routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage_corners 6_3_shift_hold
set ::clock_tree_built 1
read_constraints

# ---- Diodes at the SRAMs ---------------------------------------------------------------
# The router's antenna check counts neither the wire inside an SRAM, up to
# 41% of the limit at an input, nor a driver that only a higher metal
# joins, and SRAM address nets broke the rule in the layout. Each SRAM
# input that a cell drives gets a diode in the first row past the halo in
# front of its pin, and each gate that an SRAM output drives gets one
# beside it. A tie-held input already has its tie cell there, whose own
# diffusion is above the kit's 0.16 um2 step.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set halo [dbu $::env(MACRO_HALO)]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set diode_count 0

proc add_diode {net x y} {
  set name sram_diode_$::diode_count
  incr ::diode_count
  set inst [odb::dbInst_create [block] $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc tie_held {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set tie_inputs 0
foreach macro [[block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {[tie_held $net]} { incr tie_inputs; continue }
      lassign [$iterm getAvgXY] ok x y
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $halo - $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || [$load isOutputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "SRAM diodes: $diode_count placed, $tie_inputs tie-held inputs left to their ties"
detailed_placement
check_placement -verbose
global_connect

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
