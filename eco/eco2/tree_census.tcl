# ============================================================================
# tree_census.tcl  Clock-tree cells, delays and resize bound
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl
source [file dirname [info script]]/tree_lib.tcl

# ---- Timing session -------------------------------------------------------------------
# The corners of open_timing, but every net takes the extraction of the
# database given: open_timing estimates the nets that differ from release
# 1.2, which would be wrong for a later final database. The scaled copies
# are deleted once read, since each run writes its own.
read_corner_libraries
read_db $::env(BASE_ODB)
set ::env(FLOW_CORNER) slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

est::set_parasitics_src placement
estimate_parasitics -placement
foreach corner $::flow_corners {
  set copy $out/tree_census_$corner.spef
  scale_spef $::env(BASE_SPEF) $copy $corner
  read_spef -corner $corner $copy
  file delete $copy
}

set slow    [sta::find_scene slow]
set typical [sta::find_scene typical]
set fast    [sta::find_scene fast]
set report  $::env(CENSUS)

# ---- Tree cells -----------------------------------------------------------------------
set levels      [tree_levels]
set level_order {root trunk split gate leaf sram load}
set clock_net   [dict create]
foreach net [clock_nets] { dict set clock_net [$net getName] 1 }

proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_net [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  error "tree census: [$inst getName] has no input on a clock net"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

proc cell_area {master} { return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] }

# ---- Power table ----------------------------------------------------------------------
# The per-instance table of the sign-off power check, on the workload at
# the typical corner with the extracted parasitics.
set power [dict create]
set handle [open $::env(POWER_TABLE)]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "tree census: $::env(POWER_TABLE) has an unknown header: $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "tree census: unparsed line in $::env(POWER_TABLE): $line" }
  lassign $fields name cell internal switching leakage total
  dict set power $name [list $cell $internal $switching $leakage $total]
}
close $handle

set missing {}
dict for {name level} $levels {
  set plain [string map {\\ {}} $name]
  if {![dict exists $power $plain]} {
    lappend missing $name
  } elseif {[lindex [dict get $power $plain] 0] ne [[[[block] findInst $name] getMaster] getName]} {
    error "tree census: $name is [[[[block] findInst $name] getMaster] getName] here but [lindex [dict get $power $plain] 0] in $::env(POWER_TABLE)"
  }
}
if {[llength $missing]} {
  error "tree census: [llength $missing] tree cells have no row in $::env(POWER_TABLE), first [lindex $missing 0]"
}

proc table_power {name} { return [lrange [dict get $::power [string map {\\ {}} $name]] 1 4] }

# ---- Timer queries --------------------------------------------------------------------
proc vertex_of {iterm} { return [lindex [[sta_pin $iterm] vertices] 0] }

proc pin_slew {iterm rise_fall scene} {
  set text [[vertex_of $iterm] slew_scenes_string $rise_fall [list $scene] max 0 5]
  if {![string is double -strict $text]} { error "tree census: unparsed slew '$text' at [[$iterm getInst] getName]" }
  return $text
}

proc worst_slew {iterm scene} {
  return [expr {max([pin_slew $iterm rise $scene], [pin_slew $iterm fall $scene])}]
}

# Rise-edge arc delay of the cell from its tree input, in ns, before any
# derate.
proc cell_delay {inst scene} {
  set from [sta_pin [tree_input $inst]]
  set to [sta_pin [tree_output_iterm $inst]]
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq "rise"} { return [expr {[$edge arc_delay $arc $scene max] * 1e9}] }
    }
  }
  error "tree census: no rise arc through [$inst getName]"
}

proc tree_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "tree census: [$inst getName] has no output"
}

# Rise arrivals at a pin by clock, corner and path side, in ns. The scene
# and clock come from the path tag, which prints as index, scene, edge
# with side, and clock.
proc rise_arrivals {iterm} {
  set found [dict create]
  set vertex [vertex_of $iterm]
  foreach side {max min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^[0-9]+ (\S+) \^(max|min) (\S+) } [$path tag] -> scene tag_side clock]} {
        error "tree census: unparsed path tag '[$path tag]' at [[$iterm getInst] getName]"
      }
      set arrival [expr {[$path arrival] * 1e9}]
      if {[dict exists $found $clock $scene $side]} {
        set other [dict get $found $clock $scene $side]
        set arrival [expr {$side eq "max" ? max($arrival, $other) : min($arrival, $other)}]
      }
      dict set found $clock $scene $side $arrival
    }
    $iterator finish
  }
  return $found
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_net [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  return ""
}

# ---- Register clock pins -----------------------------------------------------------------
set registers  {}
set sram_clock {}
set unclocked  [dict create]
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    set pin [clock_pin $inst]
    if {$pin eq ""} { error "tree census: register [$inst getName] has no clock pin on a tree net" }
    lappend registers $pin
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_net [[$iterm getNet] getName]]} {
        lappend sram_clock $iterm
      }
    }
  }
}

proc arrival_spread {pins} {
  set spread [dict create]
  foreach iterm $pins {
    set arrivals [rise_arrivals $iterm]
    if {![dict size $arrivals]} { dict lappend ::unclocked [[$iterm getInst] getName] }
    dict for {clock scenes} $arrivals {
      dict for {scene sides} $scenes {
        dict for {side value} $sides {
          set key [list $clock $scene $side]
          if {![dict exists $spread $key]} { dict set spread $key [list 0 $value $value] }
          lassign [dict get $spread $key] count low high
          dict set spread $key [list [incr count] [expr {min($low, $value)}] [expr {max($high, $value)}]]
        }
      }
    }
  }
  return $spread
}

# Paths at a pin exist only after a full search, which a worst slack
# forces.
sta::worst_slack -max
puts "tree census: [llength $registers] register clock pins"
set register_spread [arrival_spread $registers]
set sram_spread     [arrival_spread $sram_clock]

# ---- Port registers ------------------------------------------------------------------------
# Registers on a data port's net or one buffer away from it. Clocks,
# resets, scan_en and test_mode are left out, since their nets reach
# every register of a domain.
set port_registers [dict create]
foreach bterm [[block] getBTerms] {
  set port [$bterm getName]
  if {$port in {clk link_clk sc_clk rst_n link_rst_n sc_rst_n scan_en test_mode}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend nets [[$inst findITerm X] getNet] }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend nets [[$inst findITerm A] getNet] }
  }
  foreach other $nets {
    if {$other eq "NULL"} continue
    foreach iterm [$other getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst]} { dict set port_registers [$inst getName] [clock_pin $inst] }
    }
  }
}
set port_spread [arrival_spread [dict values $port_registers]]

# ---- Transitions -----------------------------------------------------------------------------
set worst_register {0 ""}
foreach iterm $registers {
  set slew [worst_slew $iterm $typical]
  if {$slew > [lindex $worst_register 0]} { set worst_register [list $slew [[$iterm getInst] getName]] }
}

proc worst_tree_slew {scene} {
  set worst {0 ""}
  dict for {name level} $::levels {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm getNet] eq "NULL" || ![dict exists $::clock_net [[$iterm getNet] getName]]} continue
      set slew [worst_slew $iterm $scene]
      if {$slew > [lindex $worst 0]} { set worst [list $slew $name/[[$iterm getMTerm] getName]] }
    }
  }
  return $worst
}

proc worst_output_slew {names scene} {
  set worst {0 ""}
  foreach name $names {
    set iterm [tree_output_iterm [[block] findInst $name]]
    set slew [worst_slew $iterm $scene]
    if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
  }
  return $worst
}

proc worst_register_slew {scene} {
  set worst {0 ""}
  foreach iterm $::registers {
    set slew [worst_slew $iterm $scene]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [[$iterm getInst] getName]] }
  }
  return $worst
}

set worst_tree   [worst_tree_slew $slow]
set worst_output [worst_output_slew [dict keys [dict filter $levels script {name level} { expr {$level ne "load"} }]] $slow]
puts "tree census: arrivals and transitions read"

# ---- Cell by cell ----------------------------------------------------------------------------
set cells {}
set sums [dict create]
foreach level $level_order {
  foreach name [lsort [dict keys [dict filter $levels value $level]]] {
    set inst [[block] findInst $name]
    set master [$inst getMaster]
    lassign [table_power $name] internal switching leakage total
    set key "$level [$master getName]"
    if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0 0.0 0.0 0.0} }
    lassign [dict get $sums $key] c a i s l t
    dict set sums $key [list [incr c] [expr {$a + [cell_area $master]}] [expr {$i + $internal}] \
      [expr {$s + $switching}] [expr {$l + $leakage}] [expr {$t + $total}]]

    set timer [lindex [sta::instance_power [sta::find_instance $name] $typical] 3]
    if {$level eq "load"} {
      lappend cells [list $name $level [$master getName] - - - - - - - - $total $timer]
      continue
    }
    set output [tree_output_iterm $inst]
    set net [$output getNet]
    set kinds [dict create registers 0 tree 0 macros 0 other 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[dict exists $levels [$sink getName]]} {
        dict incr kinds tree
      } elseif {[is_register $sink]} {
        dict incr kinds registers
      } elseif {[[$sink getMaster] isBlock]} {
        dict incr kinds macros
      } else {
        dict incr kinds other
      }
    }
    set sta_net [sta::find_net [$net getName]]
    set load [expr {([$sta_net pin_capacitance $slow max] + [$sta_net wire_capacitance $slow max]) * 1e15}]
    lappend cells [list $name $level [$master getName] {*}[dict values $kinds] $load \
      [cell_delay $inst $slow] [cell_delay $inst $fast] [expr {[pin_slew $output rise $slow]}] $total $timer]
  }
}

# ---- Resize bound ----------------------------------------------------------------------------
# Candidates are the leaf and sram cells. Their parents are the drivers of
# their input nets, whose switching power follows the candidates' input
# capacitance.
set candidates {}
set parents [dict create]
dict for {name level} $levels {
  if {$level ni {leaf sram}} continue
  lappend candidates $name
  set input [[tree_input [[block] findInst $name]] getNet]
  set driver [driver_of $input]
  if {$driver eq ""} { error "tree census: the input net of $name has no driver" }
  dict set parents [[$driver getInst] getName] 1
}
set parents [dict keys $parents]
foreach name $parents {
  if {$name in $candidates} { error "tree census: candidate $name drives another candidate" }
}

# Where the timer found each candidate input's activity: clock, propagated
# or user.
set activity_origins [dict create]
foreach name $candidates {
  set activity [get_property [sta_pin [tree_input [[block] findInst $name]]] activity]
  dict incr activity_origins [lindex $activity 2]
}

# Candidates' total and parents' switching power at the typical corner,
# by instance, with the design's and the clock group's totals.
proc measure {} {
  set by_instance [dict create]
  foreach name $::candidates {
    dict set by_instance $name [lindex [sta::instance_power [sta::find_instance $name] $::typical] 3]
  }
  foreach name $::parents {
    dict set by_instance $name [lindex [sta::instance_power [sta::find_instance $name] $::typical] 1]
  }
  set design [sta::design_power $::typical]
  return [list $by_instance [lindex $design 3] [lindex $design 15]]
}

proc measured_sum {by_instance} {
  set sum 0.0
  dict for {name value} $by_instance { set sum [expr {$sum + $value}] }
  return $sum
}

# The table's figure for the same instances and components, to scale the
# timer's default activity to the workload's cell by cell.
proc table_figure {name} {
  lassign [table_power $name] internal switching leakage total
  return [expr {[lsearch -exact $::parents $name] >= 0 ? $switching : $total}]
}

puts "tree census: cells read"
lassign [measure] as_is as_is_design as_is_clock
set as_is_slews [list [worst_output_slew $candidates $slow] [worst_register_slew $slow]]
set as_is_table 0.0
foreach name [dict keys $as_is] { set as_is_table [expr {$as_is_table + [table_figure $name]}] }

set original [dict create]
foreach name $candidates { dict set original $name [[[[block] findInst $name] getMaster] getName] }

set bounds {}
foreach smaller {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
  set cell [[ord::get_db] findMaster $smaller]
  foreach name $candidates { [[block] findInst $name] swapMaster $cell }
  lassign [measure] resized resized_design resized_clock
  puts "tree census: $smaller measured"
  set scaled 0.0
  dict for {name before} $as_is {
    if {$before > 0} {
      set scaled [expr {$scaled + ($before - [dict get $resized $name]) * [table_figure $name] / $before}]
    }
  }
  set capacitance [get_property [lindex [get_lib_pins sg13g2_stdcell_typ_1p20V_25C/$smaller/A] 0] capacitance]
  lappend bounds [list $smaller $capacitance [measured_sum $resized] $resized_design $resized_clock $scaled \
    [worst_output_slew $candidates $slow] [worst_register_slew $slow]]
}

dict for {name master} $original { [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master] }
lassign [measure] restored restored_design
if {abs([measured_sum $restored] - [measured_sum $as_is]) > 1e-9 || abs($restored_design - $as_is_design) > 1e-9} {
  error "tree census: power after restoring the masters differs from the power as is"
}

# ---- Report ----------------------------------------------------------------------------------
proc mw {value} { return [expr {$value * 1e3}] }

set handle [open $report w]
puts $handle "Clock-tree census of $::env(BASE_ODB)"
puts $handle "Parasitics from $::env(BASE_SPEF), scaled per corner"
puts $handle "Power from $::env(POWER_TABLE)"

puts $handle ""
puts $handle "Tree cells by level and master (power from the table)"
puts $handle [format "%-28s %7s %10s %11s %12s %10s %9s" "" cells area_um2 internal_mw switching_mw leakage_mw total_mw]
set totals {0 0.0 0.0 0.0 0.0 0.0}
foreach level $level_order {
  foreach key [lsort [dict keys $sums "$level *"]] {
    lassign [dict get $sums $key] count area internal switching leakage total
    puts $handle [format "%-28s %7d %10.0f %11.3f %12.3f %10.4f %9.3f" $key $count $area \
      [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
    set totals [lmap sum $totals value [list $count $area $internal $switching $leakage $total] { expr {$sum + $value} }]
  }
}
lassign $totals count area internal switching leakage total
puts $handle [format "%-28s %7d %10.0f %11.3f %12.3f %10.4f %9.3f" total $count $area \
  [mw $internal] [mw $switching] [mw $leakage] [mw $total]]

puts $handle ""
puts $handle "Insertion delay: rise arrival at register clock pins (ns, late and early paths with the derates)"
puts $handle [format "%-10s %-8s %9s %9s %9s %9s %9s %9s" clock corner registers late_min late_max early_min early_max late_skew]
proc spread_lines {handle spread} {
  foreach clock {clk link_clk sc_clk} {
    foreach corner {slow fast} {
      if {![dict exists $spread [list $clock $corner max]]} continue
      lassign [dict get $spread [list $clock $corner max]] count late_low late_high
      lassign [dict get $spread [list $clock $corner min]] - early_low early_high
      puts $handle [format "%-10s %-8s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner $count \
        $late_low $late_high $early_low $early_high [expr {$late_high - $late_low}]]
    }
  }
}
spread_lines $handle $register_spread
foreach clock {clk link_clk sc_clk} {
  if {![dict exists $register_spread [list $clock slow max]]} { error "tree census: no register clock pin of $clock has an arrival" }
}

puts $handle [format "%-34s %d" "clock pins without an arrival" [dict size $unclocked]]

puts $handle ""
puts $handle "SRAM clock pins, rise arrival (ns)"
puts $handle [format "%-10s %-8s %9s %9s %9s %9s %9s %9s" clock corner pins late_min late_max early_min early_max late_skew]
spread_lines $handle $sram_spread

puts $handle ""
puts $handle "Port skew: registers on data ports, rise arrival (ns)"
puts $handle [format "%-10s %-8s %9s %9s %9s %9s %9s %9s" clock corner registers late_min late_max early_min early_max late_skew]
spread_lines $handle $port_spread

puts $handle ""
puts $handle "Worst transitions (limit on clock paths 0.4 ns)"
puts $handle [format "%-34s %8.3f ns  %s" "register clock pin, typical" {*}$worst_register]
puts $handle [format "%-34s %8.3f ns  %s" "tree cell pin, slow" {*}$worst_tree]
puts $handle [format "%-34s %8.3f ns  %s" "tree cell output, slow" {*}$worst_output]

puts $handle ""
puts $handle "Resize bound: leaf and sram cells to a smaller master, all at once"
puts $handle [format "%-34s %d cells, %d parent drivers" "candidates" [llength $candidates] [llength $parents]]
puts $handle [format "%-34s %s" "activity of the candidates' inputs" \
  [join [lmap {origin count} $activity_origins { string cat "$count $origin" }] ", "]]
puts $handle "The timer's figures use its default activity: the clock's own rate at the ports,"
puts $handle "propagated through the clock gates, not the workload's. The scaled column"
puts $handle "multiplies each cell's saving by its table power over its timer power."
puts $handle [format "%-34s %9.3f mW (timer, typical)" "candidates and parent switching" [mw [measured_sum $as_is]]]
puts $handle [format "%-34s %9.3f mW (table, workload)" "the same, from the table" [mw $as_is_table]]
puts $handle [format "%-34s %9.3f mW (timer)" "clock group as is" [mw $as_is_clock]]
puts $handle [format "%-34s %9.3f mW (table, tree levels)" "tree cells as is" [mw $total]]
puts $handle [format "%-34s %9.3f mW (timer)" "design as is" [mw $as_is_design]]
puts $handle ""
puts $handle [format "%-14s %7s %11s %11s %11s %11s %11s %11s %13s" master A_ff \
  set_mw saved_mw scaled_mw clock_mw design_mw output_slew register_slew]
lassign $as_is_slews output register
puts $handle [format "%-14s %7s %11.3f %11s %11s %11s %11s %11.3f %13.3f" "as is" - [mw [measured_sum $as_is]] - - - - \
  [lindex $output 0] [lindex $register 0]]
foreach bound $bounds {
  lassign $bound master capacitance sum design clock scaled output register
  puts $handle [format "%-14s %7.2f %11.3f %11.3f %11.3f %11.3f %11.3f %11.3f %13.3f" $master \
    [expr {$capacitance * 1e3}] [mw $sum] [mw [expr {[measured_sum $as_is] - $sum}]] [mw $scaled] \
    [mw [expr {$as_is_clock - $clock}]] [mw [expr {$as_is_design - $design}]] [lindex $output 0] [lindex $register 0]]
}
puts $handle "set: candidates and parent switching after the swap; saved: as is less set; clock and design:"
puts $handle "the timer's clock-group and design savings; slews: worst at slow on the candidates' outputs and register clock pins (ns)."
puts $handle "The masters are restored after the last measure, and the database is not written."

puts $handle ""
puts $handle "Tree cells (delay: rise arc from the tree input before derates; slew: output rise at slow)"
puts $handle [format "%-60s %-6s %-14s %5s %5s %6s %5s %7s %9s %8s %8s %9s %9s" \
  cell level master regs tree macros other load_ff slow_ns fast_ns slew_ns table_mw timer_mw]
foreach row $cells {
  lassign $row name level master registers tree macros other load slow_delay fast_delay slew total timer
  if {$level eq "load"} {
    puts $handle [format "%-60s %-6s %-14s %5s %5s %6s %5s %7s %9s %8s %8s %9.4f %9.4f" \
      $name $level $master - - - - - - - - [mw $total] [mw $timer]]
  } else {
    puts $handle [format "%-60s %-6s %-14s %5d %5d %6d %5d %7.1f %9.4f %8.4f %8.4f %9.4f %9.4f" \
      $name $level $master $registers $tree $macros $other $load $slow_delay $fast_delay $slew [mw $total] [mw $timer]]
  }
}
close $handle
puts "tree census: [llength $cells] tree cells written to $report"
