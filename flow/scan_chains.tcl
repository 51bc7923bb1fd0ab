# ============================================================================
# scan_chains.tcl  Scan chain stitching by placed location
# ============================================================================

# Chains per clock, in port order: scan_in[0..7] and scan_out[0..7] on clk,
# index 8 on link_clk, index 9 on sc_clk.
set chain_plan {
  clk      {0 1 2 3 4 5 6 7}
  link_clk {8}
  sc_clk   {9}
}
set column_width [dbu $::env(SCAN_COLUMN)]

# ---- Clock of each scan flop -------------------------------------------------------
# A flop's clock is found by walking back from its clock pin through clock
# gates and buffers to a clock port.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set flops [dict create]
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $port]} {
    error "scan flop [$inst getName] has no clock port of the plan ($port)"
  }
  dict lappend flops $port $inst
}

# ---- Order by location ---------------------------------------------------------------
# Flops are walked in columns from west to east, up one column and down the
# next, and the walk is cut into equal chains.
proc serpentine {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# A chain never ends on the first stage of a synchronizer, which may go
# metastable, nor on a flop that already drives a port, whose net would
# then carry two ports. Such a flop at the end swaps with an earlier one.
proc poor_chain_end {inst} {
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# ---- Stitching -------------------------------------------------------------------------
set chain_file [open $out/reports/scan_chains.txt w]
set old_outputs {}
dict for {port indexes} $chain_plan {
  set ordered [serpentine [dict get $flops $port] $column_width]
  set total [llength $ordered]
  set count [llength $indexes]
  set start 0
  foreach index $indexes {
    set length [expr {($total - $start) / $count}]
    incr count -1
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    for {set back 1} {$back < [llength $chain] && [poor_chain_end [lindex $chain end]]} {incr back} {
      set other [lindex $chain end-$back]
      set chain [lreplace $chain end-$back end-$back [lindex $chain end]]
      set chain [lreplace $chain end end $other]
    }
    if {[poor_chain_end [lindex $chain end]]} {
      error "chain $index has no flop that may end it"
    }

    set scan_in [[block] findBTerm "scan_in\[$index\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create [block] "scan_in_$index"]
      $scan_in connect $source
    }
    set position 0
    foreach inst $chain {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $source
      puts $chain_file [join [list $index $position [$inst getName] $port] \t]
      set source [[$inst findITerm Q] getNet]
      incr position
    }

    set scan_out [[block] findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      lappend old_outputs $tied
      $scan_out disconnect
    }
    $scan_out connect $source
    puts [format "scan chain %d  %-8s  %4d flops" $index $port [llength $chain]]
  }
}
close $chain_file

# ---- Tie cells left without a load -----------------------------------------------------
foreach net [lsort -unique $old_outputs] {
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
}

