# ============================================================================
# fix.tcl  Cells sized up on the setup misses that no undo can reach
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl

read_start_state $out/eco2_start.tcl

# ---- Routed database of the last undo round, with its own extraction -----------------------
# The undo puts back a change only where it lies on a miss. After the last
# round a path can still lie under the setup target with no change on it,
# slowed by the wires that the rounds routed near it: run r44's third
# round left lb_rd_data[9] to u_link_evolution.queue_length[44] at
# +0.060 ns, 0.048 ns under release 1.2, with no removed buffer or
# resized cell on the path. Such a path gets larger cells of its own
# function, in place, as the last ECO on the routed database.
read_corner_libraries
set routed $out/final/$::env(NAME)
read_db $routed.odb
set ::env(FLOW_CORNER) slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
sta::set_recovery_removal_checks_enabled 1
est::set_parasitics_src placement
estimate_parasitics -placement
foreach corner $::flow_corners {
  set copy $out/routed_$corner.spef
  scale_spef $routed.spef $copy $corner
  read_spef -corner $corner $copy
}
report_step "fix func, routed" $out/reports/eco2_timing.txt

# ---- Targets ---------------------------------------------------------------------------------
# The setup target of the slow corner, and the margin over it that a fixed
# path must reach, for the wires that the fix routes again. Endpoints
# within the guard over the target are taken too, because the route of
# the swapped cells' nets and the sign-off's own extraction move a slack
# by some picoseconds.
set target 0.100
set margin 0.030
set guard 0.010
set ::hold_floor 0.107
set max_swaps 6

proc setup_misses {limit} {
  set file $::out/reports/eco2_fix_paths.txt
  report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $limit -format end > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin]} {
      lappend ends [string map {\\ {}} $pin]
    }
  }
  if {![llength $ends] && ![regexp {No paths found} $text]} { error "eco2: fix, no endpoint read from $file" }
  return [lsort -unique $ends]
}

proc end_slack {pin} {
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} { error "eco2: fix, no pin $pin" }
  return [lindex [pin_slacks $found] 0]
}

# Every endpoint under the guard after a swap was under it before.
proc no_new_misses {before} {
  foreach pin [setup_misses [expr {$::target + $::guard}]] { if {$pin ni $before} { return 0 } }
  return 1
}

# No corner's worst setup or hold slack falls where it lies under the
# target or the hold floor.
proc worst_kept_floors {before} {
  foreach old $before new [worst_slacks] floor [lrepeat [llength $::flow_corners] $::target 0.030] {
    if {$new < $old - 0.0005 && $new < $floor} { return 0 }
  }
  return 1
}

# The cells of the worst path to an endpoint, from its report.
proc path_insts {pin} {
  set file $::out/reports/eco2_fix_path.txt
  report_checks -path_delay max -corner slow -to [sta::find_pin $pin] -format full > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline -line {^.*[\^v] (\S+)/\S+ \(\S+\)$} $text] {
    set name [string map {\\ {}} $name]
    if {$name ni $names} { lappend names $name }
  }
  return $names
}

proc larger_masters {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} { return {} }
  set found {}
  foreach candidate {1 2 4 8 16} {
    if {$candidate <= $size} continue
    if {[[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} { lappend found ${family}_$candidate }
  }
  return $found
}

# ---- Free sites ------------------------------------------------------------------------------
# A larger cell keeps its place and orientation, so it must fit the free
# sites of its row beside it. Fill is removed first, as in the undo.
remove_fillers
set occupied [dict create]
set macro_boxes {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set inside 0
  foreach row [[block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $y0 && [$rbox xMin] <= $x0 && [$rbox xMax] >= $x1} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  # Rows of other heights are not used here, so the cells of one row are
  # found by their lower edge; a macro is checked by overlap.
  foreach entry [dict get $::occupied $y0] {
    lassign $entry a b name
    if {$name eq [$inst getName]} continue
    if {$a < $x1 && $b > $x0} { return 0 }
  }
  foreach obox $::macro_boxes {
    lassign $obox a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} { return 0 }
  }
  return 1
}

# ---- Sizing up ---------------------------------------------------------------------------------
# On each missed path, the larger cell that gains the path the most slack
# is taken, a cell at a time, until the path reaches the target and its
# margin. A cell of a kept role is not touched. A swap is kept only where
# no other endpoint falls under the guard, no corner's worst setup or
# hold slack falls where it lies under its floor, no slew or load check
# is added, and the paths through the cell keep the hold margin.
set roles [cell_roles]
set misses [setup_misses [expr {$target + $guard}]]
puts "eco2: fix, [llength $misses] setup endpoints under [expr {$target + $guard}] ns at the slow corner: $misses"
set upsized {}
set route_nets [dict create]
foreach pin $misses {
  set slack [end_slack $pin]
  set swaps 0
  while {$slack < $target + $margin && $swaps < $max_swaps} {
    set worst [worst_slacks]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set best ""
    set best_slack $slack
    foreach name [path_insts $pin] {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} continue
      set role [dict get $roles $name]
      if {$role ne "logic" && ![string match buffer_* $role]} continue
      if {[$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set location [$inst getLocation]
      foreach larger [larger_masters $master] {
        set cell [[ord::get_db] findMaster $larger]
        if {![fits_in_place $inst $cell]} continue
        $inst swapMaster $cell
        set now [end_slack $pin]
        set fits [expr {$now > $best_slack + 0.001 && [worst_kept_floors $worst] \
          && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps \
          && [lindex [pin_slacks [sta_pin [driver_of [output_net $inst]]]] 1] >= $::hold_floor \
          && [no_new_misses $misses]}]
        if {$fits} {
          set best [list $name $master $larger]
          set best_slack $now
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[$inst getLocation] ne $location} { error "eco2: fix, $name moved by a swap" }
      }
    }
    if {$best eq ""} break
    lassign $best name master larger
    set inst [[block] findInst $name]
    set before [[$inst getBBox] xMin]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    set box [$inst getBBox]
    if {[$box xMin] != $before} { error "eco2: fix, $name moved by its swap" }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
    foreach net [cell_nets $inst] { dict set route_nets [$net getName] 1 }
    lappend upsized $best
    incr swaps
    set slack [end_slack $pin]
    puts [format "eco2: fix, %s %s to %s, %s at %.3f ns" $name $master $larger $pin $slack]
  }
  if {$slack < $target} { puts [format "eco2: fix, %s stays at %.3f ns, under the target" $pin $slack] }
}
global_connect
check_placement -verbose
puts "eco2: fix, [llength $upsized] cells sized up: $upsized"

set handle [open $out/reports/eco2_fix.tcl w]
puts $handle "# Generated by eco/eco2/fix.tcl: the cells sized up on the last setup misses"
foreach entry $upsized { puts $handle [list lappend ::eco2_upsized $entry] }
close $handle
# The route after an undo routes the nets that this file names.
set handle [open $out/reports/eco2_undo.tcl w]
puts $handle "# Generated by eco/eco2/fix.tcl: no change put back, and the nets of the cells sized up"
puts $handle [list set ::eco2_restore {}]
puts $handle [list set ::eco2_revert {}]
puts $handle [list set ::eco2_route_nets [lsort [dict keys $route_nets]]]
close $handle
report_step "fix func, sized up" $out/reports/eco2_timing.txt
save_stage eco2_5_undo
