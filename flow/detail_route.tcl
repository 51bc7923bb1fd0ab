# ============================================================================
# detail_route.tcl  Detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 7_1_trunk_route

# The pin access of the trunk route is dropped. The router writes its
# access points back for every pin, and crashed on those of the held
# trunks (dbITerm::setAccessPoint).
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set patterns [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $patterns} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
}

# ---- Trunks held ---------------------------------------------------------------------
# The router moves and joins routed trunks like any other net. Each trunk
# is held instead as a special net of its shapes, which the router keeps
# as they are, and the real wire stays aside and is put back after routing.
# The path iterator gives no min-area patches, which reach up to 0.575 um
# past a via or a segment end along the layer (33 shorts against held
# trunks in run r35), so every shape above Metal1 is lengthened by 0.6 um
# each way. Metal4 and Metal5 shapes are widened by the extra spacing of
# the trunk rule, so that other nets keep that spacing from the real wire.
set trunk_layers {Metal4 Metal5}
set spacing [expr {round(($::env(TRUNK_SPACING) - [[[ord::get_db_tech] findLayer Metal4] getSpacing] \
                          / double([[block] getDbUnitsPerMicron])) * [[block] getDbUnitsPerMicron])}]
set patch [expr {round(0.6 * [[block] getDbUnitsPerMicron])}]
set held [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $step]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
          lappend shapes $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
        }
      } else {
        set box [$shape getBox]
        lappend shapes [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach {layer x0 y0 x1 y1} $shapes {
    set grow [expr {[$layer getName] in $trunk_layers ? $spacing : 0}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set dx [expr {$grow + $patch}]
      set dy $grow
    } else {
      set dx $grow
      set dy [expr {$grow + $patch}]
    }
    odb::dbSBox_create $swire $layer [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] NONE
  }
  $wire detach
  dict set held $net $wire
  $net clearGuides
  $net setSpecial
}
puts "detail route: [dict size $held] trunk nets held"

# ---- Routing -----------------------------------------------------------------------
route_details 7_2_detail_route

# ---- Trunks back ---------------------------------------------------------------------
dict for {net wire} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "detail route: [$net getName] was routed again" }
  $wire attach $net
}
check_antennas -report_file $out/reports/7_2_detail_route.antenna.rpt
global_connect
save_stage 7_2_detail_route
