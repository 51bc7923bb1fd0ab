# ============================================================================
# check_clock_trunks.tcl  Layers, widths and rule of the clock trunks
# ============================================================================

set odb    $::env(ODB)
set report $::env(REPORT)
file mkdir [file dirname $report]

proc give_up {message} {
  puts "TRUNK FAIL: $message"
  puts "check_clock_trunks: FAIL"
  exit 1
}

if {![file exists $odb]} { give_up "$odb is missing" }
if {[catch {read_db $odb} message]} { give_up "$odb cannot be read: $message" }
set block [[[ord::get_db] getChip] getBlock]
set tech  [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]

# ---- Rules -----------------------------------------------------------------------
# Trunk wires on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing. The
# cells' pins are on Metal1, so every trunk net drops from Metal4 to its pins
# through lower layers. Lower wires and vias that connect to each other are
# taken as one piece, and a piece that reaches a pin of the net with at most
# 10 um of wire is a pin stub. Stubs are listed and counted, but do not fail
# the net. Any other lower wire fails.
set trunk_layers {Metal4 Metal5}
set trunk_width  0.40
set trunk_space  0.42
set stub_length  10.0
set tolerance    0.001

proc um {value} {
  return [expr {double($value) / $::scale}]
}

proc buffer_like {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# ---- Clock network ---------------------------------------------------------------
# From each root port through buffers, inverters and clock gates. A net whose
# loads are all buffers, inverters or clock gates lies before the last
# buffer, so it is part of the trunk. A net with a flip-flop or macro load is
# a leaf net. Antenna diodes are no load.
set trunks {}
set leaves {}
array set clock_of {}
foreach port {clk link_clk sc_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "clock port $port is missing or unconnected" }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[info exists clock_of($name)]} continue
    set clock_of($name) $port
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      if {[buffer_like $master]} {
        incr buffers
      } elseif {[string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr buffers
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$loads > 0 && $loads == $buffers} { lappend trunks $net } else { lappend leaves $net }
  }
}

# ---- Rule of a net ---------------------------------------------------------------
proc rule_fault {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return "no non-default rule" }
  foreach name $::trunk_layers {
    set layer_rule [$rule getLayerRule [$::tech findLayer $name]]
    if {$layer_rule eq "NULL"} { return "rule [$rule getName] has no $name width" }
    set width [um [$layer_rule getWidth]]
    set space [um [$layer_rule getSpacing]]
    if {$width < $::trunk_width - $::tolerance || $space < $::trunk_space - $::tolerance} {
      return "rule [$rule getName] gives $name [format %.2f $width] um width, [format %.2f $space] um spacing"
    }
  }
  return ""
}

# ---- Wires -----------------------------------------------------------------------
# Segments and vias of a routed net, one {kind name x0 y0 x1 y1 layers} each.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  set found {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend found [list via [$via getName] {*}$corners \
                         [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend found [list segment $layer {*}$corners [list $layer]]
      }
    }
  }
  return $found
}

proc touching {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

# Lower pieces of a wire: groups of the indices of connected shapes below the
# trunk layers.
proc lower_pieces {shapes} {
  set lower {}
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set outside 1
    foreach layer [lindex $shapes $index 6] {
      if {$layer in $::trunk_layers} { set outside 0 }
    }
    if {$outside} { lappend lower $index }
  }
  set pieces {}
  foreach index $lower {
    set item [lindex $shapes $index]
    set joined [list $index]
    set kept {}
    foreach piece $pieces {
      set linked 0
      foreach other $piece {
        set next [lindex $shapes $other]
        set common 0
        foreach layer [lindex $item 6] { if {$layer in [lindex $next 6]} { set common 1 } }
        if {$common && [touching [lrange $item 2 5] [lrange $next 2 5]]} { set linked 1; break }
      }
      if {$linked} { lappend joined {*}$piece } else { lappend kept $piece }
    }
    set pieces [linsert $kept end $joined]
  }
  return $pieces
}

set handle [open $report w]
puts $handle "Clock trunks of $odb"
puts $handle ""
puts $handle "Trunk nets are the nets of each clock, from its root port, whose loads are all"
puts $handle "buffers, inverters or clock gates (antenna diodes aside). Each must carry a non-default rule of at least $trunk_width um width"
puts $handle "and $trunk_space um spacing on [join $trunk_layers { and }], and be routed on those layers."
puts $handle "Wires and vias below Metal4 that connect to each other form a piece. A piece that reaches"
puts $handle "a pin of the net with at most $stub_length um of wire is a pin stub: stubs are counted, one a"
puts $handle "piece, in their own column with their wire length, and do not fail a net. Every other"
puts $handle "lower segment is OFF-LAYER and fails, as does a trunk wire under $trunk_width um. Lengths"
puts $handle "are those of the drawn shapes, end extensions included."
puts $handle ""

set failures {}
set summary {}
set totals [dict create metal4 0.0 metal5 0.0 stubs 0 stub_length 0.0 vias 0]
foreach net $trunks {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set fault [rule_fault $net]
  if {$fault ne ""} { lappend failures "$name: $fault" }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set wire [$net getWire]
  set length [dict create Metal4 0.0 Metal5 0.0]
  set stubs 0
  set stub_sum 0.0
  set off 0
  set narrow 0
  set vias 0
  puts $handle "Net $name  clock [set clock_of($name)]  rule $rule_name  [llength [$net getITerms]] pins"
  if {$wire eq "NULL"} {
    # Global route guides show the layers planned for a net not yet routed.
    set planned [dict create]
    foreach guide [$net getGuides] { dict incr planned [[$guide getLayer] getName] }
    lappend failures "$name: no routing"
    puts $handle "  no routing[expr {[dict size $planned] ? ", guides on [join [lsort -stride 2 $planned] { }]" : ""}]"
    puts $handle ""
    lappend summary [list $name $clock_of($name) $rule_name 0 0 0 0 0 0 0 missing]
    continue
  }

  # Stubs: lower pieces that reach a pin within the length limit
  set shapes [wire_shapes $wire]
  array unset class_of
  foreach piece [lower_pieces $shapes] {
    set reaches 0
    set wire_length 0.0
    foreach index $piece {
      lassign [lindex $shapes $index] kind layer x0 y0 x1 y1
      if {$kind eq "segment"} {
        set wire_length [expr {$wire_length + [um [expr {max($x1 - $x0, $y1 - $y0)}]]}]
      }
      foreach pin $pins { if {[touching [list $x0 $y0 $x1 $y1] $pin]} { set reaches 1 } }
    }
    set class [expr {$reaches && $wire_length <= $stub_length + $tolerance ? "stub" : "OFF-LAYER"}]
    if {$class eq "stub" && $wire_length > 0} {
      incr stubs
      set stub_sum [expr {$stub_sum + $wire_length}]
    }
    foreach index $piece { set class_of($index) $class }
  }

  puts $handle [format "  %-8s %-9s %8s %9s  %-24s %s" kind layer width_um length_um "from (um)" class]
  set index -1
  foreach item $shapes {
    incr index
    lassign $item kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      incr vias
      set at [format "(%.3f, %.3f)" [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
      puts $handle [format "  %-8s %-9s %8s %9s  %-24s %s" via $layer "" "" $at \
        [expr {[info exists class_of($index)] ? $class_of($index) : ""}]]
      continue
    }
    set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
    set long  [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    set from [format "(%.3f, %.3f)" [um $x0] [um $y0]]
    if {$layer in $trunk_layers} {
      dict set length $layer [expr {[dict get $length $layer] + $long}]
      if {$width < $trunk_width - $tolerance} {
        incr narrow
        set class NARROW
      } else {
        set class trunk
      }
    } else {
      set class $class_of($index)
      if {$class ne "stub"} { incr off }
    }
    puts $handle [format "  %-8s %-9s %8.3f %9.3f  %-24s %s" segment $layer $width $long $from $class]
  }
  puts $handle ""
  if {$off}    { lappend failures "$name: $off segments off [join $trunk_layers { and }]" }
  if {$narrow} { lappend failures "$name: $narrow trunk wires narrower than $trunk_width um" }
  set verdict [expr {$fault eq "" && !$off && !$narrow ? "ok" : "FAIL"}]
  lappend summary [list $name $clock_of($name) $rule_name [dict get $length Metal4] [dict get $length Metal5] \
                     $stubs $stub_sum $off $narrow $vias $verdict]
  dict set totals metal4 [expr {[dict get $totals metal4] + [dict get $length Metal4]}]
  dict set totals metal5 [expr {[dict get $totals metal5] + [dict get $length Metal5]}]
  dict incr totals stubs $stubs
  dict set totals stub_length [expr {[dict get $totals stub_length] + $stub_sum}]
  dict incr totals vias $vias
}

# ---- Summary ---------------------------------------------------------------------
set counts {}
foreach port {clk link_clk sc_clk} {
  set number 0
  foreach net $trunks { if {$clock_of([$net getName]) eq $port} { incr number } }
  lappend counts "$port $number"
}
if {[llength $trunks] == 0} { lappend failures "no trunk net found" }
foreach entry $counts {
  lassign $entry port number
  if {$port eq "clk" && $number == 0} { lappend failures "clk has no trunk: its root drives the leaves" }
}
set ruled_leaves 0
foreach net $leaves { if {[$net getNonDefaultRule] ne "NULL"} { incr ruled_leaves } }

set heading [format "%-44s %-9s %-12s %9s %9s %6s %8s %5s %6s %5s %s" \
  net clock rule metal4_um metal5_um stubs stub_um off narrow vias result]
puts $handle "Summary"
puts $handle $heading
foreach row $summary {
  puts $handle [format "%-44s %-9s %-12s %9.1f %9.1f %6d %8.2f %5d %6d %5d %s" {*}$row]
}
puts $handle ""
puts $handle "Trunk nets by clock: [join $counts {, }]"
puts $handle "Leaf nets: [llength $leaves], of which $ruled_leaves carry a non-default rule"
puts $handle [format "Totals: Metal4 %.1f um, Metal5 %.1f um, %d stubs of %.2f um, %d vias" \
  [dict get $totals metal4] [dict get $totals metal5] [dict get $totals stubs] \
  [dict get $totals stub_length] [dict get $totals vias]]
foreach failure $failures { puts $handle "FAIL: $failure" }
close $handle

# ---- Verdict ---------------------------------------------------------------------
puts "trunk nets by clock: [join $counts {, }]; leaf nets [llength $leaves] ($ruled_leaves with a rule)"
puts [format "Metal4 %.1f um, Metal5 %.1f um, %d pin stubs of %.2f um in all, %d vias; report in %s" \
  [dict get $totals metal4] [dict get $totals metal5] [dict get $totals stubs] \
  [dict get $totals stub_length] [dict get $totals vias] $report]
foreach failure [lrange $failures 0 40] { puts "TRUNK FAIL: $failure" }
if {[llength $failures] > 41} { puts "TRUNK FAIL: [expr {[llength $failures] - 41}] more in $report" }
if {[llength $failures]} {
  puts "check_clock_trunks: FAIL"
  exit 1
}
puts "check_clock_trunks: PASS"
