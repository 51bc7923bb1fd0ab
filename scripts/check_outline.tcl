# ============================================================================
# check_outline.tcl  Outline, utilization and cell count of a placed seeder
# ============================================================================

set odb $::env(ODB)
if {![file exists $odb]} {
  puts "OUTLINE FAIL: $odb is missing"
  puts "check_outline: FAIL"
  exit 1
}
read_db $odb
set block [[[ord::get_db] getChip] getBlock]
set scale [$block getDbUnitsPerMicron]
set failures {}
set lines {}

proc um {value} {
  return [expr {double($value) / $::scale}]
}

# One line a figure, with its target, and a failure when it misses.
proc figure {name measured target pass} {
  lappend ::lines [format "%-34s %-26s %-34s %s" $name $measured $target [expr {$pass ? "ok" : "MISS"}]]
  if {!$pass} { lappend ::failures "$name is $measured, target $target" }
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

# ---- Outline ---------------------------------------------------------------------
# The ratio and its 0.01 tolerance are those of the floorplan check.
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
set rectangle [[$block getDieAreaPolygon] isRect]
figure "die shape" [expr {$rectangle ? "rectangle" : "polygon"}] "rectangle" $rectangle
figure "die width / height" [format "%.0f / %.0f um = %.3f" $width $height $ratio] \
  "2:1, long side east-west" [expr {abs($ratio - 2.0) < 0.01}]
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
  lassign $::env(DIE_SIZE) fixed_width fixed_height
  figure "die size" [format "%.3f x %.3f um" $width $height] "DIE_SIZE $fixed_width x $fixed_height um" \
    [expr {abs($width - $fixed_width) < 0.001 && abs($height - $fixed_height) < 0.001}]
} else {
  lappend lines [format "%-34s %-26s %-34s %s" "die size" [format "%.0f x %.0f um" $width $height] "DIE_SIZE not set" "-"]
}

# ---- Clock tree ------------------------------------------------------------------
# Buffers and inverters reached from a clock port through the tree count as
# clock-tree cells. Clock gates pass the walk and count as logic.
set tree [dict create]
set seen [dict create]
set queue {}
foreach port {clk link_clk sc_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "clock port $port is missing or unconnected"
    continue
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[buffer_like $master]} {
      dict set tree $inst 1
    } elseif {!([string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# ---- Cells -----------------------------------------------------------------------
# Fill and decap cells are spacers, and the kit has no tap cells. Antenna
# cells are counted but left out of the utilization.
set count [dict create logic 0 buffers 0 inverters 0 tree 0 ties 0 antennas 0 fill 0 unplaced 0 macros 0]
set area_of [dict create logic 0.0 buffers 0.0 inverters 0.0 tree 0.0 ties 0.0 antennas 0.0]
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr count macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *fill* [$master getName]]} {
    dict incr count fill
    continue
  }
  if {![$inst isPlaced]} { dict incr count unplaced }
  if {$type eq "CORE_ANTENNACELL"} {
    dict incr count antennas
    dict set area_of antennas [expr {[dict get $area_of antennas] + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $tree $inst] || [string match hold* [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
  }
  if {[dict exists $tree $inst]} {
    set kind tree
  } elseif {[string match *tie* [$master getName]] || $type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind ties
  } elseif {[buffer_like $master]} {
    set kind [expr {[string match *inv* [$master getName]] ? "inverters" : "buffers"}]
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area_of $kind [expr {[dict get $area_of $kind] + $area}]
}
set standard 0
foreach kind {logic buffers inverters tree ties antennas} { incr standard [dict get $count $kind] }

# ---- Utilization -----------------------------------------------------------------
# The specification's starting utilization with the floorplan check's
# tolerance of 3 points. The clock tree and the hold buffers (named hold* by
# the repair) are counted, and shown apart because they come after global
# placement.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set added [expr {100 * $added_area / $core_area}]
set target $::env(CORE_UTILIZATION)
# The target is the starting utilization, at global placement. A routed
# database (START_ONLY=0) shows its own figure, and the floorplan check
# judges the start on the global placement.
if {[info exists ::env(START_ONLY)] && $::env(START_ONLY) eq "0"} {
  lappend lines [format "%-34s %-26s %-34s %s" "utilization" [format "%.1f%%" $utilization] \
    "$target% at global placement" "not judged here"]
} else {
  figure "utilization" [format "%.1f%%" $utilization] "$target% within 3 points" \
    [expr {abs($utilization - $target) <= 3}]
}
lappend lines [format "%-34s %-26s" "  of which tree and hold buffers" [format "%.1f points" $added]]
lappend lines [format "%-34s %-26s" "  cells / macros / core" \
  [format "%.0f / %.0f / %.0f um2" $cell_area $macro_area $core_area]]

# ---- Cell count ------------------------------------------------------------------
# The limits give the planned size, which the sign-off's size check judges on
# the synthesized netlist. The placed counts are shown against the plan.
set planned ""
set handle [open signoff/seeder.limits.toml]
foreach line [split [read $handle] \n] {
  regexp {^\s*cells\s*=\s*([0-9]+)} $line -> planned
}
close $handle
if {$planned eq ""} {
  lappend failures "no cells figure in signoff/seeder.limits.toml"
  set planned 0
}
figure "standard cells placed" $standard "more than 0" [expr {$standard > 0}]
figure "standard cells not placed" [dict get $count unplaced] "0" [expr {[dict get $count unplaced] == 0}]
lappend lines [format "%-34s %-26s %-34s %s" "  all but fill" $standard "planned about $planned" \
  [format "%+d on the plan" [expr {$standard - $planned}]]]
# Synthesis counts inverters with the logic, and so does the plan.
set logic [expr {[dict get $count logic] + [dict get $count inverters]}]
lappend lines [format "%-34s %-26s %-34s %s" "  logic cells and inverters" $logic "planned about $planned" \
  [format "%+d on the plan" [expr {$logic - $planned}]]]
foreach {kind label} {logic "logic cells" buffers "buffers" inverters "inverters" tree "clock-tree cells"
                      ties "tie cells" antennas "antenna cells"} {
  lappend lines [format "%-34s %-26s %s" "  $label" [dict get $count $kind] \
    [format "%.0f um2" [dict get $area_of $kind]]]
}
lappend lines [format "%-34s %s" "  fill and decap (not counted)" [dict get $count fill]]

# ---- Verdict ---------------------------------------------------------------------
puts "outline of $odb"
puts [format "%-34s %-26s %-34s %s" figure measured target result]
foreach line $lines { puts $line }
foreach failure $failures { puts "OUTLINE FAIL: $failure" }
if {[llength $failures]} {
  puts "check_outline: FAIL"
  exit 1
}
puts "check_outline: PASS"
