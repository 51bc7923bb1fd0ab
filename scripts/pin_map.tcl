# ============================================================================
# pin_map.tcl  Outline, pin map and supply pins as tables
# ============================================================================

read_db $::env(ODB)
set block [[[ord::get_db] getChip] getBlock]
set scale [$block getDbUnitsPerMicron]
set folder $::env(TABLES)
set run $::env(RUN)

proc um {value} {
  return [expr {double($value) / $::scale}]
}

proc table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} { lappend lines $rule }
  }
  lappend lines $rule
  return [join $lines \n]
}

# ---- Outline -------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set outline_rows [list \
  [list Die    [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]   [format "(%.2f, %.2f)" [um [$die xMin]] [um [$die yMin]]]] \
  [list Core   [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]] [format "(%.2f, %.2f)" [um [$core xMin]] [um [$core yMin]]]]]

# ---- Signal pins by edge ---------------------------------------------------------
# A group is one bus or single port on one edge and layer. Its pitch is the
# smallest and largest step between neighboring pins of the group.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "pin_map: [$bterm getName] has [llength $pins] pins" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { error "pin_map: [$bterm getName] has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "pin_map: [$bterm getName] does not reach the die edge"
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  set layer [[$box getTechLayer] getName]
  set size [format "%.2f x %.2f" [um [$box getDX]] [um [$box getDY]]]
  dict lappend groups [list $edge $bus $layer $size [$bterm getIoType]] $along
}

set pin_rows {}
set edge_count [dict create]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key edge bus layer size direction
  set places [lsort -integer [dict get $groups $key]]
  set count [llength $places]
  dict incr edge_count $edge $count
  set steps {}
  for {set index 1} {$index < $count} {incr index} {
    lappend steps [expr {[lindex $places $index] - [lindex $places [expr {$index - 1}]]}]
  }
  if {[llength $steps]} {
    set low  [um [tcl::mathfunc::min {*}$steps]]
    set high [um [tcl::mathfunc::max {*}$steps]]
    set pitch [expr {abs($high - $low) < 0.005 ? [format %.2f $low] : [format "%.2f to %.2f" $low $high]}]
  } else {
    set pitch ""
  }
  lappend pin_rows [list $edge "``$bus``" [string tolower $direction] $count $layer $size \
    [format %.2f [um [lindex $places 0]]] [format %.2f [um [lindex $places end]]] $pitch]
}
set pin_rows [lsort -index 0 -command {apply {{a b} {
  set order {west 0 north 1 east 2 south 3}
  expr {[dict get $order $a] - [dict get $order $b]}
}}} [lsort -real -index 6 $pin_rows]]

# ---- Supply pins ---------------------------------------------------------------
set supply_rows {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin_map: no supply pin $name" }
  set centers {}
  set layers {}
  set widths {}
  set bottoms {}
  set tops {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend widths [$box getDX]
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  set centers [lsort -integer $centers]
  set steps {}
  for {set index 1} {$index < [llength $centers]} {incr index} {
    lappend steps [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]
  }
  lappend supply_rows [list "``$name``" [join [lsort -unique $layers] ", "] [llength $centers] \
    [join [lmap width [lsort -unique -integer $widths] {format %.2f [um $width]}] ", "] \
    [format %.2f [um [lindex $centers 0]]] [format %.2f [um [lindex $centers end]]] \
    [join [lmap step [lsort -unique -integer $steps] {format %.2f [um $step]}] ", "] \
    [format "%.2f to %.2f" [um [tcl::mathfunc::min {*}$bottoms]] [um [tcl::mathfunc::max {*}$tops]]]]
}

# ---- Output ----------------------------------------------------------------------
proc write_table {file lines} {
  set handle [open $file w]
  puts $handle ".. Generated by scripts/pin_map.tcl (make integration-tables) from the final"
  puts $handle "   database of run $::run. Do not edit."
  puts $handle ""
  puts $handle [join $lines \n]
  close $handle
}

file mkdir $folder
write_table $folder/outline.rst [list \
  "The outline of run $run is given below." \
  "" \
  [table {Outline {Size (um)} {Lower left (um)}} $outline_rows]]

set counts [lmap edge {west north east south} {
  expr {[dict exists $edge_count $edge] ? "[dict get $edge_count $edge] on the $edge edge" : "none on the $edge edge"}
}]
write_table $folder/pins.rst [list \
  "The signal pins of run $run are given below by edge. Positions are pin" \
  "centers in um along the edge (x on the north and south edges, y on the west" \
  "and east edges), and the pitch is the step between neighboring pins of a" \
  "group. The block has [lindex $counts 0], [lindex $counts 1]," \
  "[lindex $counts 2] and [lindex $counts 3]." \
  "" \
  [table {Edge Port Direction Pins Layer {Size (um)} First Last Pitch} $pin_rows]]

write_table $folder/supplies.rst [list \
  "The supply pins of run $run are the TopMetal1 straps given below, in um." \
  "" \
  [table {Pin Layer Straps Width {First x} {Last x} Pitch {Span in y}} $supply_rows]]
puts "pin_map: wrote outline.rst, pins.rst ([llength $pin_rows] pin groups) and supplies.rst in $folder"
