# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed seeder
# ============================================================================

read_db $::env(ODB)
set block [[[ord::get_db] getChip] getBlock]
set tech  [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]
set failures {}
set passes 0

proc um {value} {
  return [expr {double($value) / $::scale}]
}

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    lappend ::failures $text
  }
}

proc macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    lappend ::failures "macro $pattern: [llength $found] instances of $master"
    return ""
  }
  return [lindex $found 0]
}

# ---- Outline ---------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
expect {abs($ratio - 2.0) < 0.01} "die is [um [$die dx]] x [um [$die dy]] um, not 2:1 with the long side east-west"

# ---- Utilization -----------------------------------------------------------------
# The starting utilization counts the netlist as it enters placement, from
# the floorplan database START_ODB, because the outline was sized from it.
# Buffers that the timing-driven placement adds are repair, and the placed
# figure with them is printed beside it.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100 * [cell_area $block] / $core_area}]
if {![info exists ::env(START_ODB)] || ![file exists $::env(START_ODB)]} {
  error "check_floorplan: no floorplan database START_ODB for the starting utilization"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set utilization [expr {100 * [cell_area [[$start_db getChip] getBlock]] / $core_area}]
set target $::env(CORE_UTILIZATION)
expect {abs($utilization - $target) <= 3} "starting utilization [format %.1f $utilization]% is not within 3 points of $target%"

# ---- Macros ----------------------------------------------------------------------
set single RM_IHPSG13_1P_256x32_c2_bm_bist
set double RM_IHPSG13_2P_256x32_c2_bm_bist
set index  {[^0-9a-zA-Z]*%d[^0-9]}
set bin [macro RM_IHPSG13_1P_256x16_c2_bm_bist bin_index]
foreach number {0 1 2 3} {
  set hit($number)  [macro $single hit_bank[format $index $number]]
  set link($number) [macro $double link_bank[format $index $number]]
}
set top    [$core yMax]
set bottom [$core yMin]
set slack  [expr {$scale}]

set north [list $bin $hit(0) $hit(1)]
set south [list $hit(2) $hit(3)]
set column [list $link(0) $link(1) $link(2) $link(3)]
if {[llength $failures] == 0} {
  foreach inst $north {
    expect {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], not R0 with pins south"
    expect {abs([[$inst getBBox] yMax] - $top) <= $slack} "[$inst getName] is not flush with the core's north edge"
  }
  foreach inst $south {
    expect {[$inst getOrient] eq "MX"} "[$inst getName] is [$inst getOrient], not MX with pins north"
    expect {abs([[$inst getBBox] yMin] - $bottom) <= $slack} "[$inst getName] is not flush with the core's south edge"
  }
  foreach row [list $north $south] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      expect {[[$west getBBox] xMax] <= [[$east getBBox] xMin]} "[$west getName] is not west of [$east getName]"
    }
  }
  foreach inst $column orientation {R0 MX R0 MX} {
    expect {[$inst getOrient] eq $orientation} "[$inst getName] is [$inst getOrient], not $orientation"
    expect {[[$inst getBBox] xMin] == [[$link(0) getBBox] xMin]} "[$inst getName] is out of the link column"
  }
  set east_face [um [expr {[$core xMax] - [[$link(0) getBBox] xMax]}]]
  expect {abs($east_face - $::env(LINK_EAST_BAND)) <= 1} "link column's east face is $east_face um from the core's east edge"
  expect {abs([[$link(0) getBBox] yMax] - $top) <= $slack} "[$link(0) getName] is not flush north"
  expect {abs([[$link(3) getBBox] yMin] - $bottom) <= $slack} "[$link(3) getName] is not flush south"
  set channel_a [um [expr {[[$link(0) getBBox] yMin] - [[$link(1) getBBox] yMax]}]]
  set middle    [um [expr {[[$link(1) getBBox] yMin] - [[$link(2) getBBox] yMax]}]]
  set channel_b [um [expr {[[$link(2) getBBox] yMin] - [[$link(3) getBBox] yMax]}]]
  expect {abs($middle - $::env(LINK_MIDDLE_GAP)) <= 1} "gap between the back-to-back link banks is $middle um"
  expect {$channel_a >= 150 && $channel_a <= 300 && abs($channel_a - $channel_b) <= 1} \
    "link channels are $channel_a and $channel_b um, not about 200 um and equal"
  foreach inst [concat $north $south] {
    expect {[[$inst getBBox] xMax] < [[$link(0) getBBox] xMin]} "[$inst getName] reaches into the link column"
  }
}

# ---- Keep-outs -------------------------------------------------------------------
set halo [expr {round($::env(MACRO_HALO) * $scale)}]
foreach inst [concat $north $south $column] {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  expect {[$inst getHalo] ne "NULL"} "[$inst getName] has no halo"
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  set crossing 0
  foreach row [$block getRows] {
    set place [$row getBBox]
    if {[$place xMin] < $x1 && $x0 < [$place xMax] && [$place yMin] < $y1 && $y0 < [$place yMax]} { incr crossing }
  }
  expect {$crossing == 0} "$crossing rows reach into the keep-out of [$inst getName]"
}

# ---- SRAM read registers ---------------------------------------------------------
# Every macro output is captured by a register at its pin, or by one
# buffer there. The distance runs from the output pin to the input pin
# of the first cell, along x and y. The antenna diodes beside those cells
# read nothing and are left out.
set read_bound $::env(READ_DISTANCE)
set read_pins 0
set read_worst 0.0
foreach inst [concat $north $south $column] {
  if {$inst eq ""} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      if {[string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
      lassign [$load getAvgXY] ok lx ly
      set distance [um [expr {abs($lx - $x) + abs($ly - $y)}]]
      set read_worst [expr {max($read_worst, $distance)}]
      incr read_pins
      expect {$distance <= $read_bound} [format "%s/%s reaches %s/%s over %.1f um, more than %s um" \
        [$inst getName] [[$iterm getMTerm] getName] [[$load getInst] getName] [[$load getMTerm] getName] $distance $read_bound]
    }
  }
}
expect {$read_pins > 0} "no SRAM output drives a cell"

# ---- Pins ------------------------------------------------------------------------
set sides {
  west  {hit_* raw_in_*}
  east  {seed_* raw_out_*}
  south {sc_* clk rst_n link_clk link_rst_n scan_* test_mode}
}
set span(raw_out) {}
set span(seed) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } \
    elseif {[$box yMin] <= [$die yMin]} { set side south } elseif {[$box yMax] >= [$die yMax]} { set side north } \
    else { set side inside }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge } }
  }
  expect {$wanted ne "" && $side eq $wanted} "pin $name is on the $side side, not $wanted"
  foreach group {raw_out seed} {
    if {[string match ${group}_* $name]} { lappend span($group) [um [$box yMin]] }
  }
}
set raw_out_low  [tcl::mathfunc::min {*}$span(raw_out)]
set raw_out_high [tcl::mathfunc::max {*}$span(raw_out)]
set seed_low     [tcl::mathfunc::min {*}$span(seed)]
set seed_high    [tcl::mathfunc::max {*}$span(seed)]
set apart [expr {max($seed_low - $raw_out_high, $raw_out_low - $seed_high)}]
expect {$apart >= 0 && $apart <= 50} "raw_out pins are $apart um from the seed pins, not beside them"

# ---- Layers ----------------------------------------------------------------------
set lowest  [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set metal1  [$tech findLayer Metal1]
set top1    [$tech findLayer TopMetal1]
set top2    [$tech findLayer TopMetal2]
expect {[$lowest getRoutingLevel] >= [$metal1 getRoutingLevel]} "lowest routing layer is below Metal1"
expect {[$highest getName] eq "TopMetal1"} "highest routing layer is [$highest getName], not TopMetal1"
expect {[$block findTrackGrid $top2] eq "NULL"} "TopMetal2 has routing tracks"
expect {[$block findTrackGrid $top1] ne "NULL"} "TopMetal1 has no routing tracks"
set drawn 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] eq $top2} { incr drawn }
      } elseif {[$box getTechLayer] eq $top2} {
        incr drawn
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        if {[odb::dbWirePathShape_layer_get $step] eq $top2} { incr drawn }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top2} { incr drawn }
      if {[$bterm getSigType] in {POWER GROUND} && [$box getTechLayer] ne $top1} { incr drawn }
    }
  }
}
expect {$drawn == 0} "$drawn shapes on TopMetal2 or supply pins off TopMetal1"

# ---- Scan ------------------------------------------------------------------------
# Repair buffers the scan enable, so a scan flop's enable is traced back
# through buffers to the port.
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set enable_nets [dict create]
set plain 0
set loose 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} { incr plain }
  if {![string match sg13g2_sdf* $name]} continue
  incr scan
  set net [[$inst findITerm SCE] getNet]
  if {![dict exists $enable_nets $net]} { dict set enable_nets $net [port_behind $net] }
  if {[dict get $enable_nets $net] ne "scan_en" || [[$inst findITerm SCD] getNet] eq "NULL"} { incr loose }
}
expect {$scan > 0 && $plain == 0} "$plain of [expr {$scan + $plain}] flip-flops are not scan flip-flops"
expect {$loose == 0} "$loose scan flip-flops have a scan pin off scan_en or unconnected"
foreach port {scan_en test_mode} {
  expect {[$block findBTerm $port] ne "NULL"} "port $port is missing"
}
foreach number {0 1 2 3 4 5 6 7 8 9} {
  expect {[$block findBTerm scan_in\[$number\]] ne "NULL" && [$block findBTerm scan_out\[$number\]] ne "NULL"} \
    "scan port pair $number is missing"
}

# ---- Scan chains -----------------------------------------------------------------
# Each chain is traced from scan_in through the scan inputs of its flops to
# scan_out, through port buffers where there are any and, on a routed
# database, through the buffers and delay cells of hold repair.
proc scan_loads {net port} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { lappend found port }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set pin [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $pin] getNet]
  }
  return ""
}

set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 link_clk 9 sc_clk}
set stitched 0
dict for {number wanted} $chain_clocks {
  set scan_in [$block findBTerm scan_in\[$number\]]
  set scan_out [$block findBTerm scan_out\[$number\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} continue
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan} {
    set next [scan_loads $net [$scan_out getName]]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    lappend clocks [clock_of $last]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set length_of($number) $length
  incr stitched $length
  expect {$ended && $length > 0} "scan chain $number does not run from scan_in to scan_out ($length flops traced)"
  expect {[lsort -unique $clocks] eq [list $wanted]} "scan chain $number holds flops of [lsort -unique $clocks], not $wanted alone"
  expect {$last ne "" && ![regexp {\.stage1(\$|$)} [$last getName]]} "scan chain $number ends on a synchronizer's first stage"
}
expect {$stitched == $scan} "chains hold $stitched of $scan scan flip-flops"
set core_lengths {}
foreach number {0 1 2 3 4 5 6 7} {
  if {[info exists length_of($number)]} { lappend core_lengths $length_of($number) }
}
if {[llength $core_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  expect {$spread <= 1} "clk chains are not balanced: lengths $core_lengths"
}

# ---- Pass-through regions --------------------------------------------------------
foreach name {pass_west pass_east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend failures "region $name is missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
    }
  }
  expect {$members > 0 && $outside == 0} "region $name: $outside of $members cells outside it"
  set depth [um [expr {$name eq "pass_west" ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]]
  expect {$depth <= $::env(PASS_DEPTH) + 1} "region $name reaches $depth um from its edge"
}

# ---- Verdict ---------------------------------------------------------------------
puts [format "starting utilization %.1f%%, placed %.1f%%, die %.0f x %.0f um, %d scan flip-flops, %d in chains" \
  $utilization $placed [um [$die dx]] [um [$die dy]] $scan $stitched]
puts [format "SRAM outputs %d, farthest first cell %.1f um (bound %s um)" $read_pins $read_worst $read_bound]
foreach failure $failures { puts "FLOORPLAN FAIL: $failure" }
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] of [expr {[llength $failures] + $passes}] checks failed on $::env(ODB)"
}
puts "check_floorplan: all $passes checks passed on $::env(ODB)"
