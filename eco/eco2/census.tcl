# ============================================================================
# census.tcl  Cells and power of release 1.2 by role and unit
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl

read_views
read_db $::env(BASE_ODB)
set report $::env(CENSUS)

# ---- Roles and units ------------------------------------------------------------------
set roles [cell_roles]

# A cell of a unit carries the unit's instance name. Repair buffers and
# flattened gates take the unit most common among their neighbours, over
# a few rounds.
proc unit_name {name} {
  if {![regexp {^(u_[A-Za-z_]+?)(_[0-9]+)?[.\[]} $name -> unit]} { return "" }
  return $unit
}

set units [dict create]
foreach inst [[block] getInsts] {
  set unit [unit_name [$inst getName]]
  if {$unit ne ""} { dict set units [$inst getName] $unit }
}
for {set round 0} {$round < 8} {incr round} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] || [dict get $roles $name] eq "fill"} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $units $other_name]} { dict incr votes [dict get $units $other_name] }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $name $best
    }
  }
  if {![dict size $found]} break
  set units [dict merge $units $found]
}

# ---- Power of release 1.2 ------------------------------------------------------------------
# The per-instance table of the sign-off power check, on the workload at
# the typical corner with the extracted parasitics.
set power [dict create]
set handle [open $::env(POWER_TABLE)]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "census: $::env(POWER_TABLE) has an unknown header: $header"
}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $internal $switching $leakage $total]
}
close $handle

proc add {table key count area internal switching leakage total} {
  upvar $table sums
  if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0 0.0 0.0 0.0} }
  lassign [dict get $sums $key] c a i s l t
  dict set sums $key [list [expr {$c + $count}] [expr {$a + $area}] [expr {$i + $internal}] \
    [expr {$s + $switching}] [expr {$l + $leakage}] [expr {$t + $total}]]
}

set by_role [dict create]
set by_unit [dict create]
set by_group [dict create]
set by_master [dict create]
set missing 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set role [dict get $roles $name]
  if {$role eq "fill"} continue
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set plain [string map {\\ {}} $name]
  if {[dict exists $power $plain]} {
    lassign [dict get $power $plain] internal switching leakage total
  } else {
    incr missing
    lassign {0 0 0 0} internal switching leakage total
  }
  set unit [expr {[dict exists $units $name] ? [dict get $units $name] : "top"}]
  switch -- $role {
    macro      { set group macro }
    flip_flop  { set group sequential }
    clock_gate - clock_tree { set group clock }
    default    { set group combinational }
  }
  add by_role $role 1 $area $internal $switching $leakage $total
  add by_unit $unit 1 $area $internal $switching $leakage $total
  add by_group $group 1 $area $internal $switching $leakage $total
  add by_master "$role [$master getName]" 1 $area $internal $switching $leakage $total
}
if {$missing > 0} { error "census: $missing placed instances have no row in $::env(POWER_TABLE)" }

# ---- What each step can recover -----------------------------------------------------------
# Ties: the sharing plan at the distance that the ECO uses. Buffers: data
# buffers whose joined net keeps the fanout limit and drives no SRAM pin,
# an upper bound before any timing. Sizing: cells with a smaller cell of
# the same function.
proc cell_area {master} { return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] }

set plan [plan_tie_sharing $::env(TIE_DISTANCE) 8]
set tie_removed [dict create]
foreach move $plan { dict set tie_removed [[lindex $move 2] getName] 1 }
set tie_area 0.0
set tie_power 0.0
foreach name [dict keys $tie_removed] {
  set tie_area [expr {$tie_area + [cell_area [[[block] findInst $name] getMaster]]}]
  set tie_power [expr {$tie_power + [lindex [dict get $power [string map {\\ {}} $name]] 3]}]
}

set bounds [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set role [dict get $roles $name]
  if {![string match buffer_* $role] && $role ne "hold_delay"} continue
  set kind [expr {$role eq "hold_delay" ? "hold delay cells" : "data buffers"}]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[input_loads $input] - 1 + [input_loads $output] > 8 || [drives_macro $output]} continue
  lassign [dict get $power [string map {\\ {}} $name]] internal switching leakage total
  if {![dict exists $bounds $kind]} { dict set bounds $kind {0 0.0 0.0} }
  lassign [dict get $bounds $kind] count area own
  dict set bounds $kind [list [incr count] [expr {$area + [cell_area [$inst getMaster]]}] [expr {$own + $internal + $leakage}]]
}

set sizing_candidates 0
set sizing_area 0.0
set sizing_internal 0.0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict get $roles $name] ni {logic buffer_placement buffer_wire_length buffer_setup buffer_load buffer_fanout buffer_routed_eco}} continue
  set smaller [smaller_masters [[$inst getMaster] getName]]
  if {![llength $smaller]} continue
  incr sizing_candidates
  set sizing_area [expr {$sizing_area + [cell_area [$inst getMaster]] - [cell_area [[ord::get_db] findMaster [lindex $smaller 0]]]}]
  set sizing_internal [expr {$sizing_internal + [lindex [dict get $power [string map {\\ {}} $name]] 0]}]
}

# ---- Report ----------------------------------------------------------------------------------
set handle [open $report w]
proc table {handle title sums {limit 0}} {
  puts $handle ""
  puts $handle $title
  puts $handle [format "%-44s %7s %12s %10s %10s %10s %10s" "" cells area_um2 internal_mw switching_mw leakage_mw total_mw]
  set rows {}
  dict for {key value} $sums { lappend rows [list $key {*}$value] }
  set rows [lsort -real -decreasing -index 6 $rows]
  if {$limit > 0} { set rows [lrange $rows 0 [expr {$limit - 1}]] }
  set totals {0 0.0 0.0 0.0 0.0 0.0}
  foreach row $rows {
    lassign $row key count area internal switching leakage total
    puts $handle [format "%-44s %7d %12.0f %10.3f %10.3f %10.4f %10.3f" $key $count $area \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
}
puts $handle "Census of $::env(BASE_ODB)"
puts $handle "Power from $::env(POWER_TABLE)"
table $handle "Power by group" $by_group
table $handle "Cells and power by role" $by_role
table $handle "Power by unit" $by_unit
table $handle "Largest masters by role" $by_master 40
puts $handle ""
puts $handle "Recovery bounds"
puts $handle [format "%-44s %7d cells %10.0f um2 %8.4f mW" "ties shared within $::env(TIE_DISTANCE) um" \
  [dict size $tie_removed] $tie_area [expr {$tie_power * 1e3}]]
dict for {kind entry} $bounds {
  lassign $entry count area own
  puts $handle [format "%-44s %7d cells %10.0f um2 %8.4f mW (own internal and leakage)" \
    "$kind within the fanout limit" $count $area [expr {$own * 1e3}]]
}
puts $handle [format "%-44s %7d cells %10.0f um2 %8.4f mW (internal power of all of them)" \
  "cells with a smaller cell of their function" $sizing_candidates $sizing_area [expr {$sizing_internal * 1e3}]]
close $handle
puts [exec cat $report]
