# ============================================================================
# tree_lib.tcl  Clock-tree levels and SRAM clock pairs
# ============================================================================

# ---- Levels ----------------------------------------------------------------------------
# Every cell of the clk, link_clk and sc_clk trees by level: root (input
# on a clock port), trunk (output on the trunk rule), split (the flow's
# fanout splits), leaf (output on the default rule, clocking registers),
# sram (output at a macro clock pin), gate (clock gate) and load (the tree
# builder's dummy loads, with no output).
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc tree_levels {} {
  set levels [dict create]
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set levels [$inst getName] gate }
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
      set output [tree_output $inst]
      if {$output eq ""} {
        set level load
      } elseif {[llength [$net getBTerms]]} {
        set level root
      } elseif {[drives_macro $output]} {
        set level sram
      } elseif {[string match *_split_* [$inst getName]]} {
        set level split
      } elseif {[$output getNonDefaultRule] ne "NULL"} {
        set level trunk
      } else {
        set level leaf
      }
      dict set levels [$inst getName] $level
    }
  }
  return $levels
}

# ---- SRAM clock pairs ---------------------------------------------------------------------
# The tree step of the flow hung each macro's clock buffer on the parent
# net of the leaf that clocks most of the macro's read registers, with the
# leaf's master, so that both see one tree depth. Gives sram buffer and
# leaf names in pairs.
proc sram_read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_buf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        foreach next [[[$inst findITerm X] getNet] getITerms] {
          if {[string match sg13g2_sdf* [[[$next getInst] getMaster] getName]]} { lappend found [$next getInst] }
        }
      }
    }
  }
  return $found
}

proc sram_pairs {levels} {
  set pairs {}
  dict for {name level} $levels {
    if {$level ne "sram"} continue
    set buffer [[block] findInst $name]
    set macro ""
    foreach iterm [[tree_output $buffer] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
    }
    set leaves [dict create]
    foreach register [sram_read_registers $macro] {
      set net [[$register findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict incr leaves [[$iterm getInst] getName] }
      }
    }
    if {![dict size $leaves]} { error "tree: [$macro getName] has no read register on a leaf" }
    lappend pairs $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  }
  return $pairs
}

# ---- Gates of a level -------------------------------------------------------------------
# A pin under a gate may not lose slack, and a pin over it may not fall
# under it, against the start of the level.
set ::setup_gate 0.120
set ::hold_gate  0.050

# Endpoint slacks under a bound at every corner, from the timer's end
# report, of every path or of the paths from the given start points
proc gate_ends {{from {}}} {
  set ends [dict create]
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  foreach corner $::flow_corners {
    foreach {kind bound} {max 0.260 min 0.200} {
      set file $::out/reports/eco2_tree_ends.txt
      report_checks {*}$start -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $bound -format end -digits 4 > $file
      set handle [open $file]
      set text [read $handle]
      close $handle
      set read 0
      foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
          dict set ends "$corner $kind $pin" $slack
          incr read
        }
      }
      if {!$read && ![regexp {No paths found} $text]} { error "tree: no endpoint read from $file" }
    }
  }
  return $ends
}

# Endpoints that lost slack under a gate or fell under it, against the
# start of the level. One beyond the start's bound counts at the bound.
proc level_misses {start now} {
  set misses {}
  dict for {key slack} $now {
    set gate [expr {[lindex $key 1] eq "max" ? $::setup_gate : $::hold_gate}]
    set bound [expr {[lindex $key 1] eq "max" ? 0.260 : 0.200}]
    set old [expr {[dict exists $start $key] ? [dict get $start $key] : $bound}]
    if {$old < $gate ? $slack < $old - 0.0005 : $slack < $gate} { lappend misses [list {*}$key $old $slack] }
  }
  return $misses
}

# ---- Port budgets -------------------------------------------------------------------------
# The SDC times the ports against the register nearest each clock's mean
# arrival, which the sign-off's at_mean_arrival picks when the SDC is read.
# A resize moves the mean and the registers' arrivals, so a fresh session
# can pick another register, and every port budget of that clock then
# moves by the difference of the two registers' arrivals: 0.057 ns at the
# fast corner on the input ports of clk, when the picks of run r50 made a
# gated find_clk register the nearest. The new pick is read here with the
# same procedure, and the port paths are judged with the move added.
proc reference_pins {} {
  set found [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    dict set found [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
  }
  return $found
}

proc next_reference {clock} {
  set saved [array get ::clock_arrival::chosen]
  set words [at_mean_arrival $clock]
  array unset ::clock_arrival::chosen
  array set ::clock_arrival::chosen $saved
  return [lindex $words 3]
}

# Early and late rise arrival of a register clock pin at each corner (ns)
proc clock_arrivals {pin clock} {
  sta::worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key key_clock corner edge
      if {$key_clock eq $clock && $edge eq "rise"} { dict set times $corner $side [expr {$time * 1e9}] }
    }
  }
  return $times
}

# Slack of every path from an input port under the bounds
proc port_ends {} {
  return [gate_ends [all_inputs -no_clocks]]
}

# The move of each clock's input budgets at each corner, hold (early) and
# setup (late), where a fresh session would pick another register. Gives
# {clock {pin early late}} for the clocks whose pick moves.
proc reference_moves {start_references} {
  set moves [dict create]
  dict for {clock old} $start_references {
    set new [next_reference $clock]
    if {$new eq $old} continue
    set before [clock_arrivals $old $clock]
    set after [clock_arrivals $new $clock]
    set early [dict create]
    set late [dict create]
    dict for {corner times} $after {
      dict set early $corner [expr {[dict get $times min] - [dict get $before $corner min]}]
      dict set late $corner [expr {[dict get $times max] - [dict get $before $corner max]}]
    }
    dict set moves $clock [list $new $early $late]
  }
  return $moves
}

# Port paths against the gates with the worst move of any clock added:
# an earlier reference takes hold from the input ports, a later one setup.
proc port_misses {start_ports moves} {
  set now [port_ends]
  dict for {key slack} $now {
    lassign $key corner kind
    set worst 0.0
    dict for {clock move} $moves {
      lassign $move pin early late
      set shift [expr {$kind eq "min" ? [dict get $early $corner] : -[dict get $late $corner]}]
      set worst [expr {min($worst, $shift)}]
    }
    dict set now $key [expr {$slack + $worst}]
  }
  return [level_misses $start_ports $now]
}
