# ============================================================================
# eco.tcl  Timing repair and incremental routing on the routed block
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

# A round repairs one mode. The functional round repairs slew, load, setup
# and hold; the shift round, on the functional round's result, repairs only
# hold with the shift constraints, which open the reset bypasses.
set stage $::env(ECO_STAGE)
set mode  $::env(ECO_MODE)
open_stage_corners $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints $mode

# ---- Extracted parasitics --------------------------------------------------------------
# The extractor rewrites every wire in its own order, without the router's
# min-area patches, and the detailed router then reads the block as 686,649
# violations (run r27) or stops with DRT-1010 (run r26). Copying each wire
# aside and back lost the pin segment of link_clk and every taper of the
# trunk rule (run r29). A saved database is therefore extracted in an
# OpenROAD session of its own, and this session only reads the SPEF.
# A net whose wires no longer reach its pins is written with an empty
# *CONN section; sign-off would then time it as unconnected. Seen to fail on
# the functional round of run r29, where link_clk (*47797) had lost its port
# segment.
proc check_spef_connections {spef} {
  set empty [exec awk {
    /^\*D_NET/ { net = $2; pins = 0; conn = 0 }
    /^\*CONN/  { conn = 1; next }
    conn && /^\*[PI] / { pins++ }
    /^\*CAP/   { if (conn && pins == 0) print net; conn = 0 }
  } $spef]
  if {$empty ne ""} {
    error "eco: [llength $empty] nets with no connection in $spef: [lrange $empty 0 9]"
  }
}

proc extract_corners {odb spef} {
  set script [file rootname $spef].extract.tcl
  set handle [open $script w]
  puts $handle "source $::env(FLOW_DIR)/lib.tcl"
  puts $handle "read_db $odb"
  puts $handle "kit_cut_resistance"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    -log [file rootname $spef].extract.log $script >@ stdout 2>@ stderr
  check_spef_connections $spef
  foreach corner $::flow_corners { read_corner_spef $spef $corner }
}

proc report_corners {stage} {
  foreach corner $::flow_corners {
    puts [format "%s %-4s  setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

extract_corners $out/$::env(ECO_FROM).odb $out/$stage.routed.spef
report_stage ${stage}_routed extracted
report_units ${stage}_routed
report_corners ${stage}_routed

# ---- Cells and nets as routed ----------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set routed_cells [dict create]
foreach inst [[block] getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_nets [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# ---- Incremental global route ----------------------------------------------------------
# Settings of the first global route. The global router's callbacks are
# live during repair and crash in addDirtyNet unless it has been started.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [clock_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# ---- Repair ----------------------------------------------------------------------------
# Changed nets are estimated from placement, the others keep the SPEF.
est::set_parasitics_src placement

# Slew and load come first. After a resize, repair_design cannot build a
# tree from the marked net's global route (RSZ-0074).
if {$mode ne "shift"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # Sizing touches only the nets of one cell, so it goes before buffering.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  buffer_chains
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ---- Legalization ----------------------------------------------------------------------
# Unchanged cells are locked, since the legalizer would otherwise turn
# every mirrored cell back to its row's orientation under the routing.
set status [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} continue
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status { [[block] findInst $name] setPlacementStatus $placement }
check_placement -verbose

# ---- Changed nets ----------------------------------------------------------------------
set changed_cells [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set signal_nets 0
set changed_nets {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set name [$net getName]
  set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set changed 1 }
  }
  if {!$changed} continue
  lappend changed_nets $net
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "eco: %d cells changed, wires of %d of %d signal nets cleared (%.2f%%)" \
  [dict size $changed_cells] [llength $changed_nets] $signal_nets \
  [expr {100.0 * [llength $changed_nets] / $signal_nets}]]

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/$stage.congestion.rpt
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
global_connect

# ---- Trunks held ---------------------------------------------------------------------
# The detailed router, reading the routed block back, breaks wires of the
# trunk rule: with no net cleared it turned the Metal4 segment at the
# link_clk port into a point, and after a round that rerouted only the
# clock roots 72 trunk nets had partial parasitics (run r29). Routed again,
# they came out with more wire below Metal4. Each unchanged trunk is held
# instead as a special net of its shapes, lengthened for the min-area
# patches and widened for the rule as in the detailed route, and its wire
# is put back after routing. The pin access of the routed
# block is dropped, since the router crashed writing it back for held
# nets.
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
puts "eco: [dict size $held] trunk nets held"

# ---- Detailed routing ------------------------------------------------------------------
proc route_changes {stage} {
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $::out/reports/$stage.drc.rpt \
    -save_guide_updates \
    -verbose 1
  set handle [open $::out/reports/$stage.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "eco: $markers routing violations after detailed routing"
}
if {[llength $changed_nets]} { route_changes $stage }

# ---- Antennas --------------------------------------------------------------------------
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  route_changes $stage
}
dict for {net wire} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { error "eco: [$net getName] was routed again" }
  $wire attach $net
}
check_antennas -report_file $out/reports/$stage.antenna.rpt
global_connect
save_stage $stage

# ---- Timing after the round ------------------------------------------------------------
extract_corners $out/$stage.odb $out/$stage.spef
report_stage $stage extracted
report_units $stage
report_corners $stage
