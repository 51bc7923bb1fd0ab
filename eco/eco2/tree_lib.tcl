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
