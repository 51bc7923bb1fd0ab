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
# report, to judge the whole level.
proc gate_ends {} {
  set ends [dict create]
  foreach corner $::flow_corners {
    foreach {kind bound} {max 0.260 min 0.200} {
      set file $::out/reports/eco2_tree_ends.txt
      report_checks -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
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
