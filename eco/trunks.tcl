# ============================================================================
# trunks.tcl  Clock trunks held as special nets through ECO routing
# ============================================================================

# ---- Trunks held ---------------------------------------------------------------------
# The detailed router breaks trunk-rule wires when it reads a routed block
# back: with no net cleared it shrank the Metal4 segment at the link_clk
# port to a point, and a round that rerouted only the clock roots left 72
# trunk nets with partial parasitics (run r29). Rerouting them put more
# wire below Metal4. So every routed trunk becomes a special net of its
# own shapes while the router runs, and gets its wire back afterwards.
proc hold_trunks {stage} {
  # The router crashed writing pin access back for held nets, so the
  # routed block's access points and patterns are dropped first.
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

  # Boxes grow by the rule's extra spacing on the trunk layers, and by the
  # min-area patch along the layer direction, as in the detailed route.
  set units        [[block] getDbUnitsPerMicron]
  set trunk_layers {Metal4 Metal5}
  set spacing      [expr {round(($::env(TRUNK_SPACING) - [[[ord::get_db_tech] findLayer Metal4] getSpacing] \
                                 / double($units)) * $units)}]
  set patch        [expr {round(0.6 * $units)}]

  set held [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # Shapes of the wire
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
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

    # Widened and lengthened boxes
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
  puts "$stage: [dict size $held] trunk nets held"
  return $held
}

# ---- Trunks released -----------------------------------------------------------------
proc release_trunks {stage held} {
  dict for {net wire} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "$stage: [$net getName] was routed again" }
    $wire attach $net
  }
}
