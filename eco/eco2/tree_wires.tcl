# ============================================================================
# tree_wires.tcl  Trunk connection and antenna check of resized leaves
# ============================================================================

set ::trunk_reason ""

# ---- Wire data -------------------------------------------------------------------
# Layers and vias by the ids that the wire's raw data holds.
proc wire_tables {} {
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] { set ::raw_layer([$layer getId]) $layer }
  foreach via [$tech getVias] { set ::raw_tech_via([$via getId]) $via }
  foreach via [[block] getVias] { set ::raw_block_via([$via getId]) $via }
}

# The path iterator skips the wire's rectangles, which are the router's
# min-area patches, so they are read from the wire's raw data: opcode 14
# with its four deltas, relative to the last point, on the path's layer.
# A patch after a via is taken on both layers of the via.
proc wire_patches {wire} {
  if {![info exists ::raw_layer]} { wire_tables }
  set patches {}
  set size [$wire length]
  set layers {}
  set x 0
  set y 0
  for {set index 0} {$index < $size} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $code {
      0 { set layers [list $::raw_layer($data)] }
      2 {
        # A branch starts at the point stored at the junction's index.
        for {set back $data} {$back >= 0} {incr back -1} {
          if {([$wire getOpcode $back] & 0x1f) == 4} { set x [$wire getData $back]; break }
        }
        for {set back $data} {$back >= 0} {incr back -1} {
          if {([$wire getOpcode $back] & 0x1f) == 5} { set y [$wire getData $back]; break }
        }
      }
      4 { set x $data }
      5 { set y $data }
      7 - 8 {
        set via [expr {$code == 8 ? $::raw_tech_via($data) : $::raw_block_via($data)}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      }
      14 {
        set deltas [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} { lappend deltas [$wire getData [expr {$index + $operand}]] }
        incr index 3
        lassign $deltas dx0 dy0 dx1 dy1
        lappend patches [list $layers [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] $deltas]
      }
    }
  }
  return $patches
}

# Every shape of a wire, one {layer x0 y0 x1 y1} each, vias by their layers.
proc wire_boxes {wire} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $step]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend boxes {*}[via_boxes $via [$point getX] [$point getY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    foreach layer [lindex $patch 0] { lappend boxes [list $layer {*}[lrange $patch 1 4]] }
  }
  return $boxes
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# ---- Obstacle index --------------------------------------------------------------
# Bins of 10 um per layer over the wires and special wires of all nets and
# the block pins, and bins of the cells, whose pins and obstructions are
# read from their masters when a query reaches them.
proc bin_keys {prefix x0 y0 x1 y1} {
  set keys {}
  for {set bx [expr {$x0 / $::trunk_bin}]} {$bx <= $x1 / $::trunk_bin} {incr bx} {
    for {set by [expr {$y0 / $::trunk_bin}]} {$by <= $y1 / $::trunk_bin} {incr by} { lappend keys $prefix,$bx,$by }
  }
  return $keys
}

proc index_add {net boxes} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getName] ni $::trunk_index_layers} continue
    foreach key [bin_keys [$layer getName] $x0 $y0 $x1 $y1] { lappend ::trunk_shapes($key) $x0 $y0 $x1 $y1 $net }
  }
}

proc trunk_index_build {} {
  array unset ::trunk_shapes
  array unset ::trunk_cells
  array unset ::trunk_master_shapes
  wire_tables
  set ::trunk_bin [expr {10 * [[block] getDbUnitsPerMicron]}]
  set ::trunk_index_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} { index_add $name [wire_boxes [$net getWire]] }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          lassign [$sbox getViaXY] x y
          index_add $name [via_boxes $via $x $y]
        } else {
          index_add $name [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          index_add $name [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    foreach key [bin_keys cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lappend ::trunk_cells($key) $inst }
  }
  set ::trunk_index_built 1
}

# Pin and obstruction shapes of a cell, {layer x0 y0 x1 y1 pin} in the
# block, pin "" for an obstruction. Masters are cached by orientation.
proc cell_shapes {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set key [$master getName],$orient
  if {![info exists ::trunk_master_shapes($key)]} {
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    set found {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend found [list $box [$mterm getName]] }
      }
    }
    foreach box [$master getObstructions] { lappend found [list $box ""] }
    foreach entry $found {
      lassign $entry box pin
      if {[$box getTechLayer] eq "NULL"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0    { }
        MX    { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY    { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180  {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "tree_wires: [$inst getName] has orientation $orient" }
      }
      lappend shapes [list [$box getTechLayer] $x0 $y0 $x1 $y1 $pin]
    }
    set ::trunk_master_shapes($key) $shapes
  }
  set box [$inst getBBox]
  set dx [$box xMin]
  set dy [$box yMin]
  set placed {}
  foreach shape $::trunk_master_shapes($key) {
    lassign $shape layer x0 y0 x1 y1 pin
    lappend placed [list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $pin]
  }
  return $placed
}

# The first obstacle closer than the spacing to a box, as "layer owner",
# or "" when the box is clear. The wires of the ignored nets do not count;
# pins count whatever their net. A shape of the net itself counts when it
# neither touches the box nor keeps the layer's minimum spacing from it,
# since the gap between them would be a notch, unless one shape of the
# net fills the gap; the shapes in the skipped list, which the edit
# removes, do not count.
proc first_obstacle {net ignore layer x0 y0 x1 y1 spacing {skipped {}}} {
  set name [$layer getName]
  set u0 [expr {$x0 - $spacing}]
  set v0 [expr {$y0 - $spacing}]
  set u1 [expr {$x1 + $spacing}]
  set v1 [expr {$y1 + $spacing}]
  set gap [$layer getSpacing]
  set own [$net getName]
  foreach key [bin_keys $name $u0 $v0 $u1 $v1] {
    if {![info exists ::trunk_shapes($key)]} continue
    foreach {a0 b0 a1 b1 other} $::trunk_shapes($key) {
      if {!($a0 < $u1 && $u0 < $a1 && $b0 < $v1 && $v0 < $b1) || $other in $ignore} continue
      if {$other ne $own} { return "$name $other" }
      if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} continue
      if {$a0 < $x1 + $gap && $x0 - $gap < $a1 && $b0 < $y1 + $gap && $y0 - $gap < $b1 && \
          [list $name $a0 $b0 $a1 $b1] ni $skipped && ![gap_filled $own $name $x0 $y0 $x1 $y1 $a0 $b0 $a1 $b1]} {
        return "$name $other"
      }
    }
  }
  set seen [dict create]
  foreach key [bin_keys cell $u0 $v0 $u1 $v1] {
    if {![info exists ::trunk_cells($key)]} continue
    foreach inst $::trunk_cells($key) {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set box [$inst getBBox]
      if {[$box xMin] >= $u1 || [$box xMax] <= $u0 || [$box yMin] >= $v1 || [$box yMax] <= $v0} continue
      foreach shape [cell_shapes $inst] {
        lassign $shape other a0 b0 a1 b1 pin
        if {$other ne $layer || !($a0 < $u1 && $u0 < $a1 && $b0 < $v1 && $v0 < $b1)} continue
        if {$pin ne ""} {
          set iterm [$inst findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $own} continue
        }
        return "$name [$inst getName]/[expr {$pin eq "" ? "OBS" : $pin}]"
      }
    }
  }
  return ""
}

proc gap_filled {net name x0 y0 x1 y1 a0 b0 a1 b1} {
  set g0 [expr {min(max($x0, $a0), min($x1, $a1))}]
  set g1 [expr {max(max($x0, $a0), min($x1, $a1))}]
  set h0 [expr {min(max($y0, $b0), min($y1, $b1))}]
  set h1 [expr {max(max($y0, $b0), min($y1, $b1))}]
  foreach key [bin_keys $name $g0 $h0 $g1 $h1] {
    if {![info exists ::trunk_shapes($key)]} continue
    foreach {c0 d0 c1 d1 other} $::trunk_shapes($key) {
      if {$other eq $net && $c0 <= $g0 && $c1 >= $g1 && $d0 <= $h0 && $d1 >= $h1} { return 1 }
    }
  }
  return 0
}

# ---- Spacing by layer ------------------------------------------------------------
# Trunk spacing on the trunk layers, for pads as for wires. Below, the
# layer's minimum spacing for a shape under 1 um long, which runs beside
# no other shape for the parallel length of the wider columns of the
# spacing table, and else the largest value of the table under 10 um
# width. Cut spacing on the via layers.
proc trunk_spacing {layer {box ""}} {
  set scale [[block] getDbUnitsPerMicron]
  set name [$layer getName]
  if {$name in {Metal4 Metal5}} { return [expr {round($::env(TRUNK_SPACING) * $scale)}] }
  if {[$layer getType] eq "CUT"} { return [$layer getSpacing] }
  if {[llength $box] == 4} {
    lassign $box x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) < $scale} { return [$layer getSpacing] }
  }
  return [expr {max([$layer getSpacing], [$layer getSpacing [expr {round(9.9 * $scale)}] [expr {round(9.9 * $scale)}]])}]
}

# ---- Connection plan -------------------------------------------------------------
proc pin_rect {inst master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  set height [$master getHeight]
  set width [$master getWidth]
  set box [$inst getBBox]
  set mterm [$master findMTerm $pin]
  set rect {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      if {[$inst getOrient] in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      if {[$inst getOrient] in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {[llength $rect]} { error "tree_wires: $master_name/$pin has more than one Metal1 shape" }
      set rect [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $rect
}

# The wire as decoder steps, {op args...} each, rectangles with their deltas.
proc wire_steps {wire} {
  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set patch 0
  while {1} {
    set op [$decoder next]
    switch $op {
      0  { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      4  { lappend steps [list point {*}[$decoder getPoint]] }
      5  { lappend steps [list point {*}[$decoder getPoint_ext]] }
      6  { lappend steps [list block_via [$decoder getVia]] }
      7  { lappend steps [list via [$decoder getTechVia]] }
      8  {
        lappend steps [list rect {*}[lindex $patches $patch 5]]
        incr patch
      }
      9  { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 break
      1  { lappend steps [list junction] }
      2  { lappend steps [list short] }
      3  { lappend steps [list virtual_wire] }
      default { lappend steps [list step_$op] }
    }
  }
  $decoder -delete
  if {$patch != [llength $patches]} { lappend steps [list rectangle_count] }
  return $steps
}

# Steps grouped by path: {layer type rule start steps}, start the first point.
proc wire_paths {steps} {
  set paths {}
  set current {}
  foreach step $steps {
    set op [lindex $step 0]
    if {$op eq "path"} {
      if {[llength $current]} { lappend paths $current }
      set current [list [lindex $step 1] [lindex $step 2] NULL {} {}]
      continue
    }
    if {$op eq "rule" && [llength [lindex $current 4]] == 0} {
      lset current 2 [lindex $step 1]
      continue
    }
    if {$op eq "point" && ![llength [lindex $current 3]]} { lset current 3 [lrange $step 1 2] }
    set body [lindex $current 4]
    lappend body $step
    lset current 4 $body
  }
  if {[llength $current]} { lappend paths $current }
  return $paths
}

proc layer_rule {rule name} {
  return [$rule getLayerRule [[[ord::get_db] getTech] findLayer $name]]
}

# Min-area patches along the preferred direction: centred on the point,
# then reaching to either side, as the router draws them. None when the
# via pads alone reach the layer's area.
proc patch_rects {layer pads} {
  set scale [[block] getDbUnitsPerMicron]
  set largest 0
  set reach 0
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach pad $pads {
    lassign $pad - x0 y0 x1 y1
    set largest [expr {max($largest, ($x1 - $x0) * ($y1 - $y0))}]
    set reach [expr {max($reach, ($horizontal ? $x1 - $x0 : $y1 - $y0) / 2)}]
  }
  set area [expr {round([$layer getArea] * $scale * $scale)}]
  if {$largest >= $area} { return {} }
  set width [$layer getWidth]
  set length [expr {10 * int(ceil($area / double($width) / 10.0))}]
  set half [expr {$length / 2}]
  set side [expr {$width / 2}]
  set rects {}
  foreach {low high} [list -$half $half [expr {$reach - $length}] $reach -$reach [expr {$length - $reach}]] {
    lappend rects [expr {$horizontal ? [list $low -$side $high $side] : [list -$side $low $side $high]}]
  }
  return $rects
}

proc segment_box {x0 y0 x1 y1 half} {
  return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
               [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# Shapes of a drawing step of the new connection: {wire layer rule x0 y0
# x1 y1}, {via via rule x y} or {rect layer x y dx0 dy0 dx1 dy1}.
proc item_boxes {item half} {
  switch [lindex $item 0] {
    wire {
      lassign $item - layer rule x0 y0 x1 y1
      return [list [list $layer {*}[segment_box $x0 $y0 $x1 $y1 $half]]]
    }
    via {
      lassign $item - via rule x y
      return [via_boxes $via $x $y]
    }
    rect {
      lassign $item - layer x y dx0 dy0 dx1 dy1
      return [list [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
    }
  }
}

proc items_obstacle {net ignore items half skipped} {
  foreach item $items {
    foreach box [item_boxes $item $half] {
      lassign $box layer x0 y0 x1 y1
      set block [first_obstacle $net $ignore $layer $x0 $y0 $x1 $y1 [trunk_spacing $layer [list $x0 $y0 $x1 $y1]] $skipped]
      if {$block ne ""} { return $block }
    }
  }
  return ""
}

# Checks whether the moved pin A can be reached from the held trunk, with
# no change to the block. Gives the plan, or "" with the reason in
# ::trunk_reason. The old stack is found at the A pin of the old master,
# at the cell's unchanged origin and orientation. The trunk reaches it
# either down a Metal4 segment or along a Metal5 segment above the pin.
proc trunk_pin_plan {inst old_master {ignore ""}} {
  set ::trunk_reason ""
  if {![info exists ::trunk_index_built]} { trunk_index_build }
  set tech [[ord::get_db] getTech]
  set iterm [$inst findITerm A]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} { set ::trunk_reason "no input net"; return "" }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} { set ::trunk_reason "input net not on the trunk rule"; return "" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { set ::trunk_reason "input net not routed"; return "" }
  if {$ignore eq ""} {
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend ignore [[$other getNet] getName] }
    }
  }
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set metal4_rule [layer_rule $rule Metal4]
  set metal5_rule [layer_rule $rule Metal5]
  set half [expr {[$metal5_rule getWidth] / 2}]

  # Old stack
  lassign [pin_rect $inst $old_master A] ox0 oy0 ox1 oy1
  set steps [wire_steps $wire]
  foreach step $steps {
    if {[lindex $step 0] ni {path point via rect rule}} { set ::trunk_reason "wire step [lindex $step 0]"; return "" }
  }
  set paths [wire_paths $steps]
  foreach path $paths {
    foreach step [lindex $path 4] {
      if {[lindex $step 0] eq "rule"} { set ::trunk_reason "rule change inside a path"; return "" }
    }
  }
  set stack_point ""
  foreach path $paths {
    lassign $path layer type path_rule start body
    lassign $start x y
    if {[$layer getName] eq "Metal1" && $x >= $ox0 && $x <= $ox1 && $y >= $oy0 && $y <= $oy1} {
      foreach step $body {
        if {[lindex $step 0] eq "via"} { set stack_point $start }
      }
    }
  }
  if {$stack_point eq ""} { set ::trunk_reason "no via on the old pin"; return "" }
  lassign $stack_point old_x old_y

  # Trunk above the old pin
  # Trunk segments through the stack point, Metal4 in either direction
  # and Metal5 along the pin's track, each merged into one span: the
  # Metal4 span runs along the stack point's column, the Metal5 span
  # along its track.
  set m4 ""
  set m5 ""
  foreach path $paths {
    lassign $path layer type path_rule start body
    if {$path_rule eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
    set points {}
    foreach step $body { if {[lindex $step 0] eq "point"} { lappend points [lrange $step 1 2] } }
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      if {$old_x < min($ax, $bx) || $old_x > max($ax, $bx) || $old_y < min($ay, $by) || $old_y > max($ay, $by)} continue
      if {[$layer getName] eq "Metal4"} {
        lappend m4 [expr {$ax == $bx ? [list [expr {min($ay, $by)}] [expr {max($ay, $by)}]] : [list $old_y $old_y]}]
      } elseif {$ay == $by} {
        lappend m5 [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
      } else {
        lappend m5 [list $old_x $old_x]
      }
    }
  }
  if {![llength $m4] && ![llength $m5]} { set ::trunk_reason "no trunk segment above the old pin"; return "" }
  foreach name {m4 m5} {
    if {![llength [set $name]]} continue
    set low [lindex [lsort -integer [lmap span [set $name] {lindex $span 0}]] 0]
    set high [lindex [lsort -integer [lmap span [set $name] {lindex $span 1}]] end]
    set $name [list $low $high]
  }
  # The stack is taken down to the lowest trunk layer at the point, so a
  # Via4 that joins trunk segments stays.
  set stack_top [expr {[llength $m4] ? 3 : 4}]
  foreach path $paths {
    lassign $path layer type path_rule start body
    if {[$layer getRoutingLevel] > $stack_top} continue
    set points {}
    foreach step $body { if {[lindex $step 0] eq "point"} { lappend points [lrange $step 1 2] } }
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      if {$old_x >= min($ax, $bx) && $old_x <= max($ax, $bx) && $old_y >= min($ay, $by) && $old_y <= max($ay, $by)} {
        set ::trunk_reason "wire below the trunk at the old stack"
        return ""
      }
    }
  }

  set removed {}
  set removed_boxes {}
  set masters [dict create]
  set index -1
  foreach path $paths {
    incr index
    lassign $path layer type path_rule start body
    if {$start ne $stack_point || [$layer getRoutingLevel] > $stack_top} continue
    set points 0
    set layers [list $layer]
    set boxes {}
    foreach step $body {
      switch [lindex $step 0] {
        point { incr points }
        via {
          set via [lindex $step 1]
          if {[[$via getTopLayer] getRoutingLevel] > $stack_top + 1} { set ::trunk_reason "old stack goes above the trunk"; return "" }
          dict set masters [[$via getBottomLayer] getName] $via
          lappend boxes {*}[via_boxes $via $old_x $old_y]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        rect {
          lassign [lrange $step 1 4] dx0 dy0 dx1 dy1
          foreach other $layers {
            lappend boxes [list $other [expr {$old_x + $dx0}] [expr {$old_y + $dy0}] [expr {$old_x + $dx1}] [expr {$old_y + $dy1}]]
          }
        }
        default { set ::trunk_reason "old stack path has [lindex $step 0]"; return "" }
      }
    }
    if {$points != 1} { set ::trunk_reason "old stack path has wire"; return "" }
    lappend removed $index
    lappend removed_boxes {*}$boxes
  }
  foreach level [lrange {1 2 3 4} 0 $stack_top-1] {
    if {![dict exists $masters [[$tech findRoutingLayer $level] getName]]} {
      set ::trunk_reason "old stack has no via on [[$tech findRoutingLayer $level] getName]"
      return ""
    }
  }
  if {![dict exists $masters Metal4]} {
    set up_via ""
    foreach path $paths {
      foreach step [lindex $path 4] {
        if {[lindex $step 0] eq "via" && [[[lindex $step 1] getBottomLayer] getName] eq "Metal4"} { set up_via [lindex $step 1] }
      }
    }
    if {$up_via eq ""} { set up_via [$tech findVia Via4_YX] }
    dict set masters Metal4 $up_via
  }

  # New pin and its landing points
  # Landing points on the Metal2 and Metal4 tracks inside the pin come
  # first, then points off the tracks in 40 nm steps.
  lassign [pin_rect $inst [[$inst getMaster] getName] A] px0 py0 px1 py1
  set margin_x 0
  set margin_y 0
  foreach box [[dict get $masters Metal1] getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      set margin_x [expr {max(-[$box xMin], [$box xMax])}]
      set margin_y [expr {max(-[$box yMin], [$box yMax])}]
    }
  }
  set low_x [expr {$px0 + $margin_x}]
  set high_x [expr {$px1 - $margin_x}]
  set low_y [expr {$py0 + $margin_y}]
  set high_y [expr {$py1 - $margin_y}]
  if {$low_x > $high_x || $low_y > $high_y} { set ::trunk_reason "new pin smaller than the via pad"; return "" }
  set pitch_x [dbu 0.48]
  set pitch_y [dbu 0.42]
  set middle_x [expr {(($low_x + $high_x) / 20) * 10}]
  set tracks {}
  for {set x [expr {(($low_x + $pitch_x - 1) / $pitch_x) * $pitch_x}]} {$x <= $high_x} {incr x $pitch_x} { lappend tracks $x }
  set others {}
  for {set x [expr {(($low_x + 9) / 10) * 10}]} {$x <= $high_x} {incr x [dbu 0.04]} {
    if {$x ni $tracks} { lappend others $x }
  }
  set xs [concat [lsort -command [list nearer $middle_x] $tracks] [lsort -command [list nearer $middle_x] $others]]
  set new_y [expr {(($low_y + $high_y) / 20) * 10}]
  set on_track [expr {(($low_y + $pitch_y - 1) / $pitch_y) * $pitch_y}]
  if {$on_track <= $high_y} { set new_y $on_track }

  # Candidates
  # Along the Metal5 trunk above the point, lengthened to above the new
  # pin where it does not already pass there; down from another Metal5
  # trunk segment of the net that passes above the pin, up to four tracks
  # off it; and off a Metal4 trunk, a Metal5 jog on the pin's track, or
  # up to four tracks off it, with Metal4 at both ends.
  set skipped [box_words $removed_boxes]
  set offsets {0 1 -1 2 -2 3 -3 4 -4}

  # Vias that the kept wire already has. A new stack that lands on the
  # point of one of them takes that via instead of a second one, since two
  # cuts of one via on the same point read as a cut short at sign-off (run
  # r50, two Via4 on the Metal4 to Metal5 junction of a trunk).
  set existing_vias [dict create]
  set index -1
  foreach path $paths {
    incr index
    if {$index in $removed} continue
    set x ""
    set y ""
    foreach step [lindex $path 4] {
      switch [lindex $step 0] {
        point { lassign [lrange $step 1 2] x y }
        via   { dict set existing_vias "[[lindex $step 1] getName] $x $y" 1 }
      }
    }
  }
  set candidates {}
  if {[llength $m5]} { lappend candidates [list Metal5 $old_y {*}$m5 1] }
  foreach path $paths {
    lassign $path layer type path_rule start body
    if {$path_rule eq "NULL" || [$layer getName] ne "Metal5"} continue
    set points {}
    foreach step $body { if {[lindex $step 0] eq "point"} { lappend points [lrange $step 1 2] } }
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      if {$ay != $by || abs($ay - $new_y) > 4 * $pitch_y || max($ax, $bx) < $low_x || min($ax, $bx) > $high_x} continue
      if {[llength $m5] && $ay == $old_y} continue
      lappend candidates [list Metal5 $ay [expr {min($ax, $bx)}] [expr {max($ax, $bx)}] 0]
    }
  }
  if {[llength $m4]} {
    foreach offset $offsets {
      set jog_y [expr {$new_y + $offset * $pitch_y}]
      if {[llength $m5] && $jog_y == $old_y} continue
      lappend candidates [list Metal4 $jog_y]
    }
  }
  set first_block ""
  foreach candidate $candidates {
    lassign $candidate from jog_y
    foreach new_x $xs {
      set items {}
      if {$from eq "Metal4"} {
        lassign $m4 low high
        if {$jog_y > $high} { lappend items [list wire $metal4 $metal4_rule $old_x $high $old_x $jog_y] }
        if {$jog_y < $low} { lappend items [list wire $metal4 $metal4_rule $old_x $low $old_x $jog_y] }
        lappend items [list via [dict get $masters Metal4] $metal4_rule $old_x $jog_y]
        lappend items [list wire $metal5 $metal5_rule $old_x $jog_y $new_x $jog_y]
      } else {
        lassign $candidate - - low high lengthen
        if {!$lengthen && ($new_x < $low || $new_x > $high)} continue
        if {$new_x < $low} { lappend items [list wire $metal5 $metal5_rule $low $jog_y $new_x $jog_y] }
        if {$new_x > $high} { lappend items [list wire $metal5 $metal5_rule $high $jog_y $new_x $jog_y] }
      }
      lappend items [list via [dict get $masters Metal4] $metal4_rule $new_x $jog_y]
      if {$jog_y != $new_y} { lappend items [list wire $metal4 $metal4_rule $new_x $jog_y $new_x $new_y] }
      foreach name {Metal3 Metal2 Metal1} { lappend items [list via [dict get $masters $name] NULL $new_x $new_y] }
      set kept_items {}
      foreach item $items {
        if {[lindex $item 0] eq "via" && [dict exists $existing_vias "[[lindex $item 1] getName] [lindex $item 3] [lindex $item 4]"]} continue
        lappend kept_items $item
      }
      set items $kept_items
      set block [items_obstacle $net $ignore $items $half $skipped]

      # Patches, each layer on its own
      set patch_layers [expr {$jog_y == $new_y ? {Metal2 Metal3 Metal4} : {Metal2 Metal3}}]
      foreach name $patch_layers {
        if {$block ne ""} break
        set layer [$tech findLayer $name]
        set pads {}
        foreach item $items {
          foreach box [item_boxes $item $half] {
            lassign $box other x0 y0 x1 y1
            if {$other eq $layer && $x0 <= $new_x && $new_x <= $x1 && $y0 <= $new_y && $new_y <= $y1} { lappend pads $box }
          }
        }
        set rects [patch_rects $layer $pads]
        foreach rect $rects {
          set patch [list rect $layer $new_x $new_y {*}$rect]
          set block [items_obstacle $net $ignore [list $patch] $half $skipped]
          if {$block eq ""} {
            lappend items $patch
            break
          }
        }
      }
      if {$block eq ""} {
        set shapes {}
        foreach item $items { lappend shapes {*}[item_boxes $item $half] }
        return [dict create net $net removed $removed removed_boxes $removed_boxes paths $paths \
                  items $items shapes $shapes half $half trunk $from \
                  old [list $old_x $old_y] new [list $new_x $new_y] jog $jog_y]
      }
      if {$first_block eq ""} { set first_block $block }
    }
  }
  set ::trunk_reason "no free track off a [lindex $candidates 0 0] trunk: [lindex $first_block 0]"
  set ::trunk_blocker $first_block
  return ""
}

proc box_words {boxes} {
  return [lsort [lmap box $boxes {list [[lindex $box 0] getName] {*}[lrange $box 1 4]}]]
}

proc nearer {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

# ---- Connectivity ----------------------------------------------------------------
# Shapes of the wire on one layer that touch are joined, the layers of a
# via are joined through it, and every pin of the net must fall in one
# group with the others.
proc wire_connected {net} {
  set tech [[ord::get_db] getTech]
  set boxes {}
  set links {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $step]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set first [llength $boxes]
        foreach box [via_boxes $via [$point getX] [$point getY]] { lappend boxes [lrange $box 0 4] }
        for {set index [expr {$first + 1}]} {$index < [llength $boxes]} {incr index} { lappend links $first $index }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches [$net getWire]] {
    foreach layer [lindex $patch 0] { lappend boxes [list $layer {*}[lrange $patch 1 4]] }
  }
  set pins [llength $boxes]
  set terms 0
  foreach iterm [$net getITerms] {
    set first ""
    foreach shape [cell_shapes [$iterm getInst]] {
      lassign $shape layer x0 y0 x1 y1 pin
      if {$pin ne [[$iterm getMTerm] getName]} continue
      if {$first eq ""} { set first [llength $boxes] } else { lappend links $first [llength $boxes] }
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    }
    if {$first eq ""} { return 0 }
    lappend terms $first
  }
  foreach bterm [$net getBTerms] {
    set first ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {$first eq ""} { set first [llength $boxes] } else { lappend links $first [llength $boxes] }
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$first eq ""} { return 0 }
    lappend terms $first
  }
  set terms [lrange $terms 1 end]
  set count [llength $boxes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} { lappend parent $index }
  set by_layer [dict create]
  for {set index 0} {$index < $count} {incr index} { dict lappend by_layer [lindex $boxes $index 0] $index }
  dict for {layer members} $by_layer {
    foreach i $members {
      lassign [lindex $boxes $i] - x0 y0 x1 y1
      foreach j $members {
        if {$j <= $i} continue
        lassign [lindex $boxes $j] - u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { lappend links $i $j }
      }
    }
  }
  foreach {i j} $links {
    while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
    while {[lindex $parent $j] != $j} { set j [lindex $parent $j] }
    if {$i != $j} { lset parent $i $j }
  }
  set roots {}
  foreach index $terms {
    while {[lindex $parent $index] != $index} { set index [lindex $parent $index] }
    lappend roots $index
  }
  return [expr {[llength [lsort -unique $roots]] == 1}]
}

# Paths of wire_paths written again, but for those at the skipped indices
proc encode_paths {encoder paths skipped} {
  set index -1
  foreach path $paths {
    incr index
    if {$index in $skipped} continue
    lassign $path layer type path_rule start body
    if {$path_rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $path_rule }
    foreach step $body {
      switch [lindex $step 0] {
        point { $encoder addPoint {*}[lrange $step 1 end] }
        via   { $encoder addTechVia [lindex $step 1] }
        rect  { $encoder addRect {*}[lrange $step 1 end] }
      }
    }
  }
}

# ---- Connection edit -------------------------------------------------------------
# Called after the swap to the smaller master. Removes the old via stack
# and draws the new connection, in a new wire that keeps every other step
# of the old one. Gives 1, or 0 with the block unchanged and the reason in
# ::trunk_reason.
proc trunk_pin_reconnect {inst old_master {ignore ""}} {
  set plan [trunk_pin_plan $inst $old_master $ignore]
  if {$plan eq ""} { return 0 }
  set net [dict get $plan net]
  set half [dict get $plan half]
  set old_wire [$net getWire]
  set expected [box_words [wire_boxes $old_wire]]
  foreach word [box_words [dict get $plan removed_boxes]] {
    set at [lsearch -exact $expected $word]
    if {$at < 0} { set ::trunk_reason "old stack shape $word not in the wire"; return 0 }
    set expected [lreplace $expected $at $at]
  }
  set expected [lsort [concat $expected [box_words [dict get $plan shapes]]]]
  $old_wire detach
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire

  encode_paths $encoder [dict get $plan paths] [dict get $plan removed]

  # New connection
  foreach item [dict get $plan items] {
    switch [lindex $item 0] {
      wire {
        lassign $item - layer rule x0 y0 x1 y1
        $encoder newPath $layer ROUTED $rule
        $encoder addPoint $x0 $y0 $half
        $encoder addPoint $x1 $y1 $half
      }
      via {
        lassign $item - via rule x y
        if {$rule eq "NULL"} { $encoder newPath [$via getBottomLayer] ROUTED } else { $encoder newPath [$via getBottomLayer] ROUTED $rule }
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      rect {
        lassign $item - layer x y dx0 dy0 dx1 dy1
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx0 $dy0 $dx1 $dy1
      }
    }
  }
  $encoder end
  $encoder -delete

  # Shapes as planned
  # A rebuilt wire that differs from the old one by more than the plan is
  # taken back.
  set after [box_words [wire_boxes $wire]]
  set fault ""
  if {$after ne $expected} {
    set fault "wire rebuilt with [llength $after] shapes, [llength $expected] planned"
  } elseif {![wire_connected $net]} {
    set fault "rebuilt wire leaves pins apart"
  }
  if {$fault ne ""} {
    odb::dbWire_destroy $wire
    $old_wire attach $net
    set ::trunk_reason $fault
    return 0
  }
  odb::dbWire_destroy $old_wire
  index_add [$net getName] [dict get $plan shapes]
  set ::trunk_new_shapes [dict get $plan shapes]
  return 1
}

# ---- Antenna check ---------------------------------------------------------------
# The kit's antenna check of the input net as drawn, with the cell's
# present master giving the gate area. Every ratio must stay within
# (100 - margin)% of its limit; a limit of 0 is no limit. Gives 1 or 0 and
# the worst ratio and limit in ::antenna_worst.
proc input_antenna_ok {inst margin_percent} {
  set ::antenna_worst ""
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { set ::antenna_worst "no input net"; return 0 }
  set name [[$iterm getNet] getName]
  set report [file join $::out reports antenna_[regsub -all {[^A-Za-z0-9_]} $name _].rpt]
  file delete $report
  # The verbose report, which alone lists every ratio, is kept off the
  # log, since the log would otherwise get some 500 lines a net.
  utl::redirectStringBegin
  set failed [catch {check_antennas -net $name -report_file $report -verbose} message]
  utl::redirectStringEnd
  if {$failed} {
    set ::antenna_worst "check_antennas failed: $message"
    return 0
  }
  if {![file exists $report]} { set ::antenna_worst "no report from check_antennas"; return 0 }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  set share [expr {(100.0 - $margin_percent) / 100.0}]
  set worst -1.0
  set pins 0
  set pairs 0
  set pin ""
  set layer ""
  set ratio ""
  set own_master 0
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^\s*Net:\s+(\S+)\s*$} $line]} continue
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> pin master]} {
      incr pins
      if {$pin eq "[$inst getName]/A"} {
        if {$master ne [[$inst getMaster] getName]} { set ::antenna_worst "$pin judged as $master"; return 0 }
        set own_master 1
      }
      continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*(Partial|Cumulative)( side)? area ratio:\s+([-+0-9.eE]+)\s*(\(VIOLATED\))?\s*$} $line -> - - ratio]} continue
    if {[regexp {^\s*Required ratio:\s+([-+0-9.eE]+)\s+\(([A-Za-z ]+)\)\s*(\(VIOLATED\))?\s*$} $line -> limit kind]} {
      if {$ratio eq ""} { set ::antenna_worst "required ratio without a ratio: $line"; return 0 }
      incr pairs
      if {$limit > 0} {
        set used [expr {$ratio / $limit}]
        if {$used > $worst} {
          set worst $used
          set ::antenna_worst [format "%s %s %s %.2f of %.2f (%.1f%%)" $pin $layer [string tolower $kind] $ratio $limit [expr {100 * $used}]]
        }
      }
      set ratio ""
      continue
    }
    set ::antenna_worst "unparsed line in $report: $line"
    return 0
  }
  if {!$pins || !$pairs || !$own_master} { set ::antenna_worst "$report holds no ratios of [$inst getName]/A"; return 0 }
  return [expr {$worst <= $share}]
}
