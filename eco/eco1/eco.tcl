# ============================================================================
# eco.tcl  Release 1.2 drop flag, functional ECO on release 1.1
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl
source [file dirname [info script]]/../trunks.tcl

set base_odb    $::env(BASE_ODB)
set base_chains $::env(BASE_CHAINS)
set netlist     $::env(ECO_NETLIST)
set eco_name    $::env(NAME)
set here        [file dirname [info script]]

# ---- Release 1.1 with its extracted parasitics -------------------------------------------
set base_dir [file dirname $base_odb]
set out_dir  $out
set out      $base_dir
open_stage_corners [file rootname [file tail $base_odb]]
set out      $out_dir
set ::clock_tree_built 1
read_constraints func

proc read_base_spef {spef} {
  foreach corner $::flow_corners {
    set copy $::out/base_$corner.spef
    scale_spef $spef $copy $corner
    read_spef -corner $corner $copy
  }
}
read_base_spef [file rootname $base_odb].spef

proc report_corners {label} {
  foreach corner $::flow_corners {
    puts [format "%s %-4s  setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}
report_corners eco1_before
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $out/reports/eco1_before.setup.txt

# ---- Cells and nets of release 1.1 ---------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# ---- Incremental global route ----------------------------------------------------------------
# As in the flow's ECO round: the router is started before any change, and
# the trunks lose their rule until the end of the global route.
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
remove_fillers

# ---- Cones of the ECO netlist ------------------------------------------------------------------
# The register read of the changed bits and the three flag registers.
set changed_registers {
  {u_reg_port.rdata_hold[0]$_SDFFCE_PN0P_}
  {u_reg_port.rdata_hold[2]$_SDFFCE_PN0P_}
}
set cones_tcl $out/eco1_cones.tcl
exec python3 $here/cones.py $netlist [file dirname $base_dir]/1_synth.v $::env(CELL_LEF) $cones_tcl \
  {*}$changed_registers >@ stdout 2>@ stderr
source $cones_tcl

proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [[block] findInst $name] }
  if {$inst eq "NULL"} { error "eco1: no instance $name in the database" }
  return $inst
}

proc find_inst_db {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name in the database" }
  return $inst
}

proc new_name {name} { return eco1_[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _] }

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco1: no cell $name" }
  return $master
}

proc output_pin {master pin} {
  set mterm [[master $master] findMTerm $pin]
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# New registers are scan flip-flops, as scan replacement made every other.
set added {}
foreach register $eco_new_registers {
  set plain [lindex [dict get $eco_targets $register] 0]
  set scan [regsub {^sg13g2_df} $plain sg13g2_sdf]
  set inst [odb::dbInst_create [block] [master $scan] [db_name $register]]
  lappend added $inst
}

# Nets: a cone's inner nets are new, a boundary net is the database's.
set nets [dict create]
proc cone_net {net} {
  if {[dict exists $::nets $net]} { return [dict get $::nets $net] }
  if {[dict exists $::eco_boundary $net]} {
    lassign [dict get $::eco_boundary $net] kind source pin
    if {$kind eq "port"} {
      set db_net [[[block] findBTerm $source] getNet]
    } else {
      set iterm [[find_inst $source] findITerm $pin]
      set db_net [$iterm getNet]
      if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create [block] [new_name $net]]
        $iterm connect $db_net
      }
    }
  } else {
    set db_net [[block] findNet [new_name $net]]
    if {$db_net eq "NULL"} { set db_net [odb::dbNet_create [block] [new_name $net]] }
  }
  dict set ::nets $net $db_net
  return $db_net
}

dict for {cell entry} $eco_cells {
  lassign $entry cell_master pins
  set inst [odb::dbInst_create [block] [master $cell_master] [new_name $cell]]
  lappend added $inst
  dict for {pin net} $pins { [$inst findITerm $pin] connect [cone_net $net] }
}

# The old cones of the changed registers bound what the sweep may remove.
proc old_cone {net} {
  set cells [dict create]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inst_master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $inst_master] || [string match *lgcp* $inst_master]} continue
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] || [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        lappend queue [$other getNet]
      }
    }
  }
  return [dict keys $cells]
}
set cone_cells {}
dict for {register entry} $eco_targets {
  if {$register in $eco_new_registers} continue
  lappend cone_cells {*}[old_cone [[[find_inst $register] findITerm D] getNet]]
}
set cone_cells [lsort -unique $cone_cells]
puts "eco1: the changed registers' cones in release 1.1 hold [llength $cone_cells] cells"

# Each changed register takes its new D cone, and the old cone is kept for
# the sweep. New registers take D and Q here, the rest below.
set old_cones {}
dict for {register entry} $eco_targets {
  set inst [find_inst $register]
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend old_cones [$d getNet]
    $d disconnect
  }
  $d connect [cone_net [dict get [lindex $entry 1] D]]
  if {$register in $eco_new_registers} {
    [$inst findITerm Q] connect [cone_net [dict get [lindex $entry 1] Q]]
  }
}

# ---- Sweep ---------------------------------------------------------------------------------------
# Gates of the old cones that now drive nothing are removed, back to the
# registers, ports and shared gates that still have loads.
proc is_diode {iterm} { return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] }

proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode $iterm]} { return 1 }
  }
  return 0
}

set removed {}
set queue $old_cones
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $inst_master] || [string match *lgcp* $inst_master]} continue
    if {![$iterm isOutputSignal] && ![is_diode $iterm]} continue
    set outputs_free 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_loads [$other getNet]]} { set outputs_free 0 }
    }
    if {!$outputs_free} continue
    foreach other [$inst getITerms] {
      set input [$other getNet]
      if {$input eq "NULL" || [$other isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
      if {$input ne $net} { lappend queue $input }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco1: [llength $added] cells added, [llength $removed] swept: $removed"

# ---- First places ----------------------------------------------------------------------------------
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added_names [lmap inst $added { $inst getName }]
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
      if {[$other_inst getPlacementStatus] eq "NONE"} continue
      lappend points [center_of $other_inst]
    }
  }
  return $points
}

proc place_at_centers {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set points [placed_neighbours $inst]
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
      $inst setPlacementStatus PLACED
    }
  }
}
place_at_centers $added 12

# ---- Clock, reset, scan enable -------------------------------------------------------------------
# A flag register joins the nearest ungated clk leaf of its peers, and the
# nearest reset and scan enable nets, each with fewer than 8 loads so
# that the leaf keeps the tree's sink rule and every net the fanout limit.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

proc sink_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center_of [$iterm getInst]] px py
    incr x $px
    incr y $py
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net [lsort -unique $nets] {
    if {[loads $net] >= 8} continue
    set far [distance [sink_center $net] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} { error "eco1: no net with a free load near $point" }
  return $best
}

set enable_nets {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} { lappend enable_nets $net }
}

foreach register $eco_new_registers {
  set inst [find_inst $register]
  set clocks {}
  set resets {}
  foreach peer [dict get $eco_peers $register] {
    set peer_inst [[block] findInst [db_name $peer]]
    if {$peer_inst eq "NULL"} continue
    lappend clocks [[$peer_inst findITerm CLK] getNet]
    lappend resets [[$peer_inst findITerm RESET_B] getNet]
  }
  set clock [nearest_net $clocks [center_of $inst]]
  lassign [sink_center $clock] x y
  $inst setLocation $x $y
  [$inst findITerm CLK] connect $clock
  set reset [nearest_net $resets [center_of $inst]]
  [$inst findITerm RESET_B] connect $reset
  set enable [nearest_net $enable_nets [center_of $inst]]
  [$inst findITerm SCE] connect $enable
  lappend enable_nets $enable
  puts "eco1: $register at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, clock [$clock getName], reset [$reset getName], scan enable [$enable getName]"
}

# ---- Scan chains ---------------------------------------------------------------------------------------
# Each flag register goes into a different one of the shortest clk chains,
# between the two neighbours that lengthen its scan wire least, so the
# clk chains stay within one flop of each other.
set chain_positions [dict create]
set handle [open $base_chains]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] chain position inst_name clock
  dict lappend chain_positions $chain [list $inst_name $clock]
}
close $handle

set clk_chains {}
dict for {chain members} $chain_positions {
  if {[lindex $members 0 1] eq "clk"} { lappend clk_chains [list $chain [llength $members]] }
}
set shortest [lindex [lsort -integer -index 1 $clk_chains] 0 1]
set free_chains [lmap item $clk_chains { expr {[lindex $item 1] == $shortest ? [lindex $item 0] : [continue]} }]
if {[llength $free_chains] < [llength $eco_new_registers]} {
  error "eco1: [llength $free_chains] chains of $shortest flops for [llength $eco_new_registers] new registers"
}

foreach register $eco_new_registers {
  set inst [find_inst $register]
  set here_point [center_of $inst]
  set best ""
  foreach chain $free_chains {
    set members [dict get $chain_positions $chain]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set before [find_inst_db [lindex $members $position 0]]
      set after  [find_inst_db [lindex $members [expr {$position + 1}] 0]]
      set cost [expr {[distance [center_of $before] $here_point] + [distance $here_point [center_of $after]]
                      - [distance [center_of $before] [center_of $after]]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $position] }
    }
  }
  lassign $best cost chain position
  set members [dict get $chain_positions $chain]
  set after [find_inst_db [lindex $members [expr {$position + 1}] 0]]
  set link [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chain_positions $chain [linsert $members [expr {$position + 1}] [list [$inst getName] clk]]
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  puts "eco1: $register joins chain $chain after position $position ([format %.1f [expr {$cost / 1000.0}]] um more scan wire)"
}

set handle [open $out/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_positions]] {
  set position 0
  foreach member [dict get $chain_positions $chain] {
    puts $handle [join [list $chain $position {*}$member] \t]
    incr position
  }
}
close $handle

# ---- Legalization ------------------------------------------------------------------------------------
# Every start cell is locked, so only the new cells move, into free sites.
proc legalize {} {
  set status [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name placement} $status { [[block] findInst $name] setPlacementStatus $placement }
  check_placement -verbose
}
legalize

# ---- Changed nets ---------------------------------------------------------------------------------------
proc changed_nets {} {
  set changed {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# ---- Repair of the new and changed nets ----------------------------------------------------------------
# Every unchanged net is held, so that repair buffers only the nets of the
# change. Start cells are not held, since a held load pin stops a buffer
# in front of it (RSZ-3006), and a start cell that repair resizes is put
# back below. Changed nets are estimated from placement, the others keep
# release 1.1's extracted parasitics.
set touched [changed_nets]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
}
foreach net $touched { $net setDoNotTouch 0 }
puts "eco1: [llength $touched] nets open to repair"
est::set_parasitics_src placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The new scan links are hold paths of the shift mode.
# OpenSTA has no way to drop a mode's constraints, so the shift mode is
# read over the functional one. Its clocks and case values replace the
# functional ones, and the functional exceptions that stay, on reset
# ports and between clocks, do not touch the clk scan links.
read_constraints shift
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)

foreach net [[block] getNets] { $net setDoNotTouch 0 }
foreach inst [[block] getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $start_cells $inst_name]} continue
  set start_master [lindex [dict get $start_cells $inst_name] 0]
  if {[[$inst getMaster] getName] ne $start_master} {
    puts "eco1: repair resized $inst_name to [[$inst getMaster] getName], put back to $start_master"
    $inst swapMaster [master $start_master]
  }
}
legalize

# ---- Cells and nets changed ---------------------------------------------------------------------------
set added_cells {}
set moved_cells {}
foreach inst [[block] getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $start_cells $inst_name]} {
    lappend added_cells $inst_name
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $start_cells $inst_name] ne $now} { lappend moved_cells $inst_name }
}
set removed_cells {}
dict for {inst_name entry} $start_cells {
  if {[string match sg13g2_fill* [lindex $entry 0]]} continue
  if {[[block] findInst $inst_name] eq "NULL"} { lappend removed_cells $inst_name }
}
if {[llength $moved_cells]} { error "eco1: start cells moved or resized: $moved_cells" }

set signal_nets 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
}
set changed [changed_nets]

# Wires of the other nets, to tell the nets that the router moves
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire length] [$wire count]]
}
set cleared [dict create]
foreach net $changed { dict set cleared [$net getName] 1 }
set start_wires [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $cleared [$net getName]]} continue
  dict set start_wires [$net getName] [wire_print $net]
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out/reports/eco1_changes.txt w]
puts $handle "cells added   [llength $added_cells]"
puts $handle "cells removed [llength $removed_cells]"
puts $handle "nets changed  [llength $changed] of $signal_nets signal nets"
foreach inst_name [lsort $added_cells] { puts $handle "added   $inst_name [[[[block] findInst $inst_name] getMaster] getName]" }
foreach inst_name [lsort $removed_cells] { puts $handle "removed $inst_name [lindex [dict get $start_cells $inst_name] 0]" }
foreach net $changed { puts $handle "net     [$net getName]" }
close $handle
puts [format "eco1: %d cells added, %d removed, wires of %d of %d signal nets cleared (%.2f%%)" \
  [llength $added_cells] [llength $removed_cells] [llength $changed] $signal_nets \
  [expr {100.0 * [llength $changed] / $signal_nets}]]

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/eco1.congestion.rpt
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
global_connect

set stage eco1

# ---- Trunks held ---------------------------------------------------------------------
set held [hold_trunks $stage]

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
  puts "eco1: $markers routing violations after detailed routing"
}
if {[llength $changed]} { route_changes $stage }

# ---- Antennas --------------------------------------------------------------------------
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  route_changes $stage
}
release_trunks $stage $held
check_antennas -report_file $out/reports/$stage.antenna.rpt
global_connect

set moved {}
dict for {net_name print} $start_wires {
  set net [[block] findNet $net_name]
  if {$net eq "NULL" || [wire_print $net] ne $print} { lappend moved $net_name }
}
set handle [open $out/reports/eco1_changes.txt a]
puts $handle "nets moved    [llength $moved] by the router, besides the nets changed"
foreach net_name $moved { puts $handle "moved   $net_name" }
close $handle
puts "eco1: [llength $changed] nets rerouted for their changed pins, [llength $moved] more moved by the router"

# ---- Fill and the ECO's database -------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $out/final
write_db  $out/final/$eco_name.odb
write_def $out/final/$eco_name.def
write_verilog $out/final/$eco_name.v

# ---- Timing of the result ------------------------------------------------------------------------------
# Extracted in a session of its own, as in the flow's ECO round, since the
# extractor rewrites the wires of the session that runs it.
proc extract {odb spef} {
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
  set empty [exec awk {
    /^\*D_NET/ { net = $2; pins = 0; conn = 0 }
    /^\*CONN/  { conn = 1; next }
    conn && /^\*[PI] / { pins++ }
    /^\*CAP/   { if (conn && pins == 0) print net; conn = 0 }
  } $spef]
  if {$empty ne ""} { error "eco1: [llength $empty] nets with no connection in $spef: [lrange $empty 0 9]" }
}
extract $out/final/$eco_name.odb $out/final/$eco_name.spef
puts "eco1: done"
