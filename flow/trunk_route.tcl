# ============================================================================
# trunk_route.tcl  Clock trunks routed alone on Metal4 and Metal5
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 7_1_global_route

# ---- Trunk nets ------------------------------------------------------------------
# Routed with every other net, the detailed router joined load pins of a
# trunk in neighbouring global-route cells on Metal2 and Metal3 (90 trunks
# in run r32). Here the trunks are routed first and alone, on Metal4 and
# Metal5 with stacked vias down to their pins. A net with the trunk rule
# but no upper-layer guide (a driver abutting its load) is left to the
# detailed route.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

set trunk_layers {Metal4 Metal5}
set trunks {}
set others {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set upper 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $trunk_layers} { set upper 1 }
  }
  if {[$net getNonDefaultRule] ne "NULL" && $upper} {
    lappend trunks $net
  } else {
    lappend others $net
  }
}

# The router skips special nets, and checks every guide against its layer
# range, so the other nets lose their guides until the trunks are routed.
foreach net $others {
  set saved([$net getName]) [guide_list $net]
  $net clearGuides
  $net setSpecial
}

# The global router can take a trunk down to Metal2 or Metal3 for a few
# cells of its path. Such a stretch is given to Metal4 and Metal5 instead,
# or the upper guides on either side fall apart and the router stops with
# DRT-0229 (run r59). Square guides of one cell are the pins' via stacks.
set upper_layer [[ord::get_db_tech] findLayer [lindex $trunk_layers end]]
set lifted 0
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $trunk_layers} continue
    set box [$guide getBox]
    if {[$box dx] != [$box dy]} {
      foreach layer $trunk_layers {
        odb::dbGuide_create $net [[ord::get_db_tech] findLayer $layer] $upper_layer \
          [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
      }
      incr lifted
    }
    odb::dbGuide_destroy $guide
  }
}
puts "trunk route: $lifted lower stretches of trunks lifted to [join $trunk_layers { and }]"
puts "trunk route: [llength $trunks] trunk nets, [llength $others] other nets held"

# ---- Routing -----------------------------------------------------------------------
set_routing_layers -signal [join $trunk_layers -] -clock [join $trunk_layers -]
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $out/reports/7_1_trunk_route.drc.rpt \
  -verbose 1
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $out/reports/7_1_trunk_route.drc.rpt \
    -verbose 1
}
check_antennas -report_file $out/reports/7_1_trunk_route.antenna.rpt
foreach net $trunks {
  if {[$net getWire] eq "NULL"} { error "trunk route: [$net getName] has no wire" }
}

# ---- Other nets back ---------------------------------------------------------------
foreach net $others {
  $net clearSpecial
  foreach item $saved([$net getName]) {
    lassign $item layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
global_connect
save_stage 7_1_trunk_route
