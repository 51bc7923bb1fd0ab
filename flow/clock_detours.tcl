# ============================================================================
# clock_detours.tcl  Clock tree buffers around the macros
# ============================================================================

# The macros block Metal1 to Metal4, so a trunk on Metal4 and Metal5 cannot
# cross one upright. The tree builder does not know that: in run r27 a
# buffer in the gap between link banks 1 and 2 drove loads behind link bank
# 2 through about 2 mm of wire, at 0.603 ns of transition.

# ---- Geometry ----------------------------------------------------------------------------
proc macro_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc crosses_macro {x0 y0 x1 y1} {
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  foreach box $::detour_macros {
    lassign $box bx0 by0 bx1 by1
    if {$lx < $bx1 && $bx0 < $hx && $ly < $by1 && $by0 < $hy} { return 1 }
  }
  return 0
}

# A connection is free when one of its two L-shapes passes no macro.
proc free_path {x0 y0 x1 y1} {
  if {![crosses_macro $x0 $y0 $x1 $y0] && ![crosses_macro $x1 $y0 $x1 $y1]} { return 1 }
  if {![crosses_macro $x0 $y0 $x0 $y1] && ![crosses_macro $x0 $y1 $x1 $y1]} { return 1 }
  return 0
}

# Corners of each macro, moved out by the halo and a margin, that lie in
# the core and outside every macro's halo.
proc detour_corners {} {
  set core [[block] getCoreArea]
  set halo [dbu $::env(MACRO_HALO)]
  set out [expr {$halo + [dbu 5]}]
  set corners {}
  foreach box $::detour_macros {
    lassign $box x0 y0 x1 y1
    foreach x [list [expr {$x0 - $out}] [expr {$x1 + $out}]] {
      foreach y [list [expr {$y0 - $out}] [expr {$y1 + $out}]] {
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
        set inside 0
        foreach other $::detour_macros {
          lassign $other u0 v0 u1 v1
          if {$x > $u0 - $halo && $x < $u1 + $halo && $y > $v0 - $halo && $y < $v1 + $halo} { set inside 1 }
        }
        if {!$inside} { lappend corners [list $x $y] }
      }
    }
  }
  return $corners
}

# Shortest free path from a driver to a load over the corners, as the
# list of corners passed, or none.
proc detour_path {from to} {
  set nodes [linsert $::detour_corner_points 0 $from $to]
  set count [llength $nodes]
  set cost [lrepeat $count Inf]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset cost 0 0
  while 1 {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $done $index] || [lindex $cost $index] eq "Inf"} continue
      if {$best < 0 || [lindex $cost $index] < [lindex $cost $best]} { set best $index }
    }
    if {$best < 0 || $best == 1} break
    lset done $best 1
    lassign [lindex $nodes $best] bx by
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $done $index]} continue
      lassign [lindex $nodes $index] nx ny
      if {![free_path $bx $by $nx $ny]} continue
      set through [expr {[lindex $cost $best] + abs($nx - $bx) + abs($ny - $by)}]
      if {[lindex $cost $index] eq "Inf" || $through < [lindex $cost $index]} {
        lset cost $index $through
        lset previous $index $best
      }
    }
  }
  if {[lindex $cost 1] eq "Inf"} { return none }
  set path {}
  for {set index [lindex $previous 1]} {$index > 1} {set index [lindex $previous $index]} {
    set path [linsert $path 0 [lindex $nodes $index]]
  }
  return $path
}

proc detour_length {from to} {
  set path [detour_path $from $to]
  if {$path eq "none"} { return Inf }
  set length 0
  set here $from
  foreach point [concat $path [list $to]] {
    lassign $here x0 y0
    lassign $point x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set here $point
  }
  return $length
}

proc inside_macro {x y} {
  foreach box $::detour_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# A macro pin counts from just outside the macro's edge nearest to it.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                 [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - 1}] }
    1 { set x [expr {[$box xMax] + 1}] }
    2 { set y [expr {[$box yMin] - 1}] }
    3 { set y [expr {[$box yMax] + 1}] }
  }
  return [list $x $y]
}

# The one buffer behind a clock gate, if the gate drives nothing else.
proc gate_buffer {inst} {
  if {![string match *lgcp* [[$inst getMaster] getName]]} { return "" }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { return "" }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} { return "" }
  if {![regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} { return "" }
  return [lindex $loads 0]
}

# ---- Cells over a macro -------------------------------------------------------------------
# The tree builder moves a clock gate to the centre of its sinks, which
# lies inside link bank 2 for a gate whose registers stand in both
# channels of the link column (run r27), and legalization then drops it
# into the nearest gap. A tree cell found over a macro goes to the macro
# corner with the shortest free paths to the cells it connects.
proc move_cells_off_macros {} {
  set moved 0
  set nets [clock_nets]
  set names [dict create]
  foreach net $nets { dict set names [$net getName] 1 }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [pin_center $iterm] x y
      if {![inside_macro $x $y]} continue
      # A clock gate keeps its first buffer beside it, so the gate is
      # placed for the buffer's loads.
      set follower [gate_buffer $inst]
      set others {}
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || ![dict exists $names [[$pin getNet] getName]]} continue
        set net_pins [[$pin getNet] getITerms]
        if {$follower ne "" && [$pin isOutputSignal]} {
          set net_pins [[[$follower findITerm X] getNet] getITerms]
        }
        foreach other $net_pins {
          if {[$other getInst] eq $inst || [$other getInst] eq $follower} continue
          set point [pin_center $other]
          if {![inside_macro {*}$point]} { lappend others $point }
        }
      }
      set best ""
      set best_cost Inf
      foreach corner $::detour_corner_points {
        set cost 0
        foreach point $others { set cost [expr {$cost + [detour_length $corner $point]}] }
        if {$best eq "" || $cost < $best_cost} {
          set best $corner
          set best_cost $cost
        }
      }
      lassign $best cx cy
      set master [$inst getMaster]
      set x [expr {$cx - [$master getWidth] / 2}]
      set y [expr {$cy - [$master getHeight] / 2}]
      $inst setLocation $x $y
      if {$follower ne ""} { $follower setLocation [expr {$x + [$master getWidth]}] $y }
      puts [format "%-36s over a macro, moved to (%.1f, %.1f)" [$inst getName] [microns $cx] [microns $cy]]
      incr moved
    }
  }
  puts "clock tree cells moved off macros: $moved"
}

# ---- Detours -------------------------------------------------------------------------------
# Loads behind a macro are grouped by the first corner of their path, and
# each group gets a buffer there. The new nets are checked in turn, so a
# path around several corners gets a buffer at each.
proc route_clocks_around_macros {} {
  set ::detour_macros [macro_boxes]
  set ::detour_corner_points [detour_corners]
  move_cells_off_macros
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set queue [clock_nets]
  set added 0
  set unresolved 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    lassign [pin_center $driver] dx dy
    set groups [dict create]
    foreach load $loads {
      lassign [pin_center $load] lx ly
      if {[free_path $dx $dy $lx $ly]} continue
      set path [detour_path [list $dx $dy] [list $lx $ly]]
      if {$path eq "none"} {
        puts [format "clock detour: no free path from %s (%.1f, %.1f) to %s (%.1f, %.1f)" \
          [[$driver getInst] getName] [microns $dx] [microns $dy] \
          [[$load getInst] getName] [microns $lx] [microns $ly]]
        incr unresolved
        continue
      }
      dict lappend groups [lindex $path 0] $load
    }
    set index 0
    dict for {corner members} $groups {
      set name "[$net getName]_detour_$index"
      set branch [odb::dbNet_create [block] $name]
      $branch setSigType CLOCK
      set buffer [odb::dbInst_create [block] $master "clkbuf_$name"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        $member disconnect
        $member connect $branch
      }
      lassign $corner x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "%-36s %d loads behind a macro, buffer at (%.1f, %.1f)" \
        [$net getName] [llength $members] [microns $x] [microns $y]]
      lappend queue $branch
      incr index
      incr added
    }
  }
  puts "clock detour buffers: $added, connections left across a macro: $unresolved"
  if {$unresolved} { error "clock tree: $unresolved connections cross a macro" }
}
