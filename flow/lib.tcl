# ============================================================================
# lib.tcl  Shared procedures of the OpenROAD stages
# ============================================================================

set_thread_count $::env(NUM_THREADS)
set out $::env(OUT)
file mkdir $out/reports $out/images

# ---- Views ---------------------------------------------------------------------
# Liberty of one corner only, because the long-life derate differs by corner
# and set_timing_derate has no corner argument.
proc read_views {{lefs 1}} {
  set corners {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corners $::env(FLOW_CORNER)] cell_corner sram_corner
  if {$lefs} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro $::env(MACROS) { read_lef $::env(SRAM_DIR)/lef/$macro.lef }
  }
  read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_${cell_corner}.lib
  foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_${sram_corner}.lib
  }
}

proc open_stage {name} {
  read_views 0
  read_db $::out/$name.odb
}

# Slow and fast Liberty in one session, for repair after the clock tree.
# The derate script then runs with FLOW_CORNER slow, so late cell delays
# carry the end-of-life factor at both corners. Hold at the fast corner
# sees it only on the capture clock beyond the common path.
proc open_stage_corners {name} {
  set ::flow_corners {slow fast}
  define_corners slow fast
  foreach {corner cell_corner sram_corner} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/sg13g2_stdcell_${cell_corner}.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_${sram_corner}.lib
    }
  }
  read_db $::out/$name.odb
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

# Constraints of a mode and the kit flow's wire parasitics. Mode flow is
# the functional mode with scan_en left free.
proc read_constraints {{mode flow}} {
  unset -nocomplain ::flow_scan_enable_free
  if {$mode eq "flow"} {
    set ::flow_scan_enable_free 1
    set mode func
  }
  read_sdc constraints/$mode.sdc
  read_wire_rc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The kit flow's wire figures are typical ones, and sign-off reads wire
# capacitance 12% higher at the slow corner and 12% lower at the fast one.
# The flow scales it the same way, corner by corner, so that repair sees
# the loads that sign-off will see.
# Metal5 and TopMetal1 take the capacitance fitted to the extraction
# (WIRE_CAP_LAYERS), because the kit flow's figure for Metal5 is half the
# extracted one and Metal5 carries a quarter of the routed wire here.
proc wire_scale {corner} {
  return [dict get [list slow $::env(WIRE_CAP_SLOW) typical 1.0 fast $::env(WIRE_CAP_FAST)] $corner]
}

proc read_wire_rc {} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  if {[info exists ::flow_corners]} {
    set corners $::flow_corners
  } else {
    set corners [list $::env(FLOW_CORNER)]
  }
  foreach corner $corners {
    set option [expr {[info exists ::flow_corners] ? "-corner $corner" : ""}]
    set scale [wire_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      if {[regexp {\-capacitance\s+(\S+)} $line -> value]} {
        regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$value * $scale}]" line
      }
      eval $line $option
    }
    if {![info exists ::env(WIRE_CAP_LAYERS)]} {
      puts "read_wire_rc: WIRE_CAP_LAYERS is not set, so Metal5 and TopMetal1 keep the kit flow's figures"
      set ::env(WIRE_CAP_LAYERS) {}
    }
    foreach {layer capacitance} $::env(WIRE_CAP_LAYERS) {
      set_layer_rc -layer $layer -capacitance [expr {$capacitance * $scale}] {*}$option
    }
  }
  kit_cut_resistance
}

# The kit flow's wire settings give each cut 2 ohms, a tenth of the
# technology LEF's figure, which the extractor uses. Every cut layer gets
# its LEF resistance back, in the estimates and in the database.
proc kit_cut_resistance {} {
  set handle [open $::env(TECH_LEF)]
  set lef [read $handle]
  close $handle
  set corners [expr {[info exists ::flow_corners] ? $::flow_corners : [list ""]}]
  set found 0
  foreach {- name ohms} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+CUT\s*;\s+RESISTANCE\s+([0-9.eE+-]+)} $lef] {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
    if {$name eq "Cont"} continue
    foreach corner $corners {
      set option [expr {$corner ne "" ? "-corner $corner" : ""}]
      set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] {*}$option
    }
    incr found
  }
  if {$found == 0} { error "kit_cut_resistance: no cut resistance in $::env(TECH_LEF)" }
}

# Extracted parasitics of one corner: a copy of the typical SPEF whose
# capacitance unit carries the corner's scale.
proc scale_spef {spef copy corner} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [wire_scale $corner] PF" text]} {
    error "scale_spef: $spef has no capacitance unit of 1 PF"
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
}

proc read_corner_spef {spef corner} {
  set copy [file rootname $spef]_$corner.spef
  scale_spef $spef $copy $corner
  if {[info exists ::flow_corners]} {
    read_spef -corner $corner $copy
  } else {
    read_spef $copy
  }
}

# ---- SRAM read registers ---------------------------------------------------------
# Each SRAM output pin with the register that captures it, or the single
# buffer in between, as pairs of output iterm and first cell.
proc macro_read_cells {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      lappend found $iterm [$load getInst]
    }
  }
  return $found
}

# The read registers stand in rows beside the macro's pin edge, just past
# its halo, each as near its pin as the rows before it allow.
proc place_read_cells {halo} {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set placed {}
  foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set cells {}
    foreach {iterm cell} [macro_read_cells $macro] {
      lassign [$iterm getAvgXY] ok x y
      lappend cells [list $x $y $cell]
    }
    if {![llength $cells]} continue
    set pins_below [expr {abs([lindex $cells 0 1] - [$box yMin]) < abs([lindex $cells 0 1] - [$box yMax])}]
    set free {}
    foreach entry [lsort -integer -index 0 $cells] {
      lassign $entry x y cell
      set width [[$cell getMaster] getWidth]
      set want [expr {(($x - $width / 2) / $site_width) * $site_width}]
      for {set row 0} {$row < 4} {incr row} {
        set left [expr {max($want, [dict exists $free $row] ? [dict get $free $row] : $want)}]
        if {$left - $want <= $width || $row == 3} break
      }
      dict set free $row [expr {$left + $width}]
      if {$pins_below} {
        set bottom [expr {[$box yMin] - [dbu $halo] - ($row + 1) * $row_height}]
      } else {
        set bottom [expr {[$box yMax] + [dbu $halo] + $row * $row_height}]
      }
      $cell setLocation $left $bottom
      $cell setPlacementStatus FIRM
      lappend placed $cell
    }
  }
  puts "read registers: [llength $placed] placed at their SRAM pins"
  return $placed
}

# ---- Queries -------------------------------------------------------------------
proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The one macro of a master whose name matches a pattern, such as
# u_hit_bank[2].u_macro or u_hit_bank_2.u_macro for {hit_bank 2}.
proc macro_instance {master role {index ""}} {
  if {$index eq ""} {
    set pattern "${role}"
  } else {
    set pattern "${role}\[^0-9a-zA-Z\]*${index}\[^0-9\]"
  }
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macro $role $index of $master: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# Registers of the pass-through. The second stage drives the raw_out ports,
# and every other register in u_raw_passthrough belongs to the first stage.
# Synthesis names a register after the wire it drives, so the second stage
# carries the port names and is found by connection.
proc pass_through_stages {} {
  set first {}
  set second {}
  set gates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set inside [string match *u_raw_passthrough* [$inst getName]]
    if {$inside && [string match *lgcp* [$master getName]]} {
      lappend gates $inst
      continue
    }
    if {![$master isSequential]} continue
    set drives_port 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match raw_out_* [$bterm getName]]} { set drives_port 1 }
      }
    }
    if {$drives_port} {
      lappend second $inst
    } elseif {$inside} {
      lappend first $inst
    }
  }
  foreach gate $gates {
    set feeds_second 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[lsearch -exact $second [$sink getInst]] >= 0} { set feeds_second 1 }
      }
    }
    if {$feeds_second} { lappend second $gate } else { lappend first $gate }
  }
  return [list $first $second]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# ---- Pins ----------------------------------------------------------------------
# Pin bands follow the macros: west and east pins sit between the macro rows
# at mid-height, south pins in the free stretch between u_hit_bank[3] and the
# link column.
proc constrain_pins {} {
  set core [[block] getCoreArea]
  set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set halo $::env(MACRO_HALO)

  set bank3 [[macro_instance RM_IHPSG13_1P_256x32_c2_bm_bist hit_bank 3] getBBox]
  set link3 [[macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist link_bank 3] getBBox]
  set south_lo [expr {[microns [$bank3 xMax]] + $halo}]
  set south_hi [expr {[microns [$link3 xMin]] - $halo}]
  set south_mid [expr {($south_lo + $south_hi) / 2}]

  set passing [expr {$middle - 100}]:[expr {$middle + 100}]
  set above   [expr {$middle + 110}]:[expr {$middle + 230}]
  regsub : $passing - passing
  regsub : $above - above

  set_io_pin_constraint -region left:$passing  -pin_names [port_names {raw_in_*}]
  set_io_pin_constraint -region left:$above    -pin_names [port_names {hit_*}]
  set_io_pin_constraint -region right:$passing -pin_names [port_names {raw_out_*}]
  set_io_pin_constraint -region right:$above   -pin_names [port_names {seed_*}]

  set test_hi  [expr {$south_lo + 70}]
  set clock_lo [expr {$south_mid - 15}]
  set clock_hi [expr {$south_mid + 15}]
  set_io_pin_constraint -region bottom:$south_lo-$test_hi \
    -pin_names [port_names {scan_* test_mode}]
  set_io_pin_constraint -region bottom:$clock_lo-$clock_hi \
    -pin_names [port_names {rst_n link_rst_n sc_rst_n}]

  # Clock ports sit on Metal4, the lower trunk layer, so that each root net
  # climbs no lower layer on its way to the first buffer.
  set step 8
  foreach port {clk link_clk sc_clk} offset {-1 0 1} {
    set x [format %.2f [expr {round(($south_mid + $offset * $step) / 0.42) * 0.42}]]
    place_pin -pin_name $port -layer Metal4 -location "$x 0.5" -pin_size {0.4 1.0} \
      -force_to_die_boundary
  }
  set_io_pin_constraint -region bottom:[expr {$clock_hi + 5}]-$south_hi \
    -pin_names [port_names {sc_req sc_write sc_addr* sc_wdata* sc_ack sc_rdata*}]
}

proc place_block_pins {} {
  constrain_pins
  place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) \
    -corner_avoidance 5 -min_distance 1
}

# ---- Reports -------------------------------------------------------------------
# Worst setup slack of each clock, design totals and utilization, one value a
# line, for the run table.
proc report_stage {stage {parasitics placement}} {
  if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
  set handle [open $::out/reports/$stage.metrics w]
  foreach clock {clk link_clk sc_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 \
                 -sort_by_slack -to [all_registers -clock $clock -data_pins]]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $handle [format "%-20s %s" wns_$clock $slack]
  }
  puts $handle [format "%-20s %.3f" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "%-20s %.3f" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-20s %.3f" hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $handle [format "%-20s %.0f" cell_area_um2 $cells]
  puts $handle [format "%-20s %.0f" macro_area_um2 $macros]
  puts $handle [format "%-20s %.0f" core_area_um2 $core_area]
  puts $handle [format "%-20s %.1f" utilization_pct [expr {100 * ($cells + $macros) / $core_area}]]
  puts $handle [format "%-20s %d" instances [llength [[block] getInsts]]]
  close $handle
  puts [exec cat $::out/reports/$stage.metrics]

  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -digits 3 > $::out/reports/$stage.setup.txt
}

proc save_picture {stage} {
  if {[catch {save_image -width 2000 $::out/images/$stage.png} message]} {
    puts "no picture of $stage: $message"
  }
}

# Failing setup paths grouped by the units at their two ends. Registers that
# drive a unit's output port carry the parent net's name after synthesis, so
# those show as top-level signal names.
proc unit_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub -all {\\} $name {} name
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    regsub -all {\[[0-9]+\]} $unit {} unit
    return $unit
  }
  regsub -all {\[[0-9]+\].*$|\$.*$} $name {} name
  return "top:$name"
}

proc report_units {stage {count 2000}} {
  set paths [find_timing_paths -path_delay max -group_path_count $count \
               -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set table [dict create]
  foreach path $paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] number worst
      dict set table $key [list [incr number] [expr {min($worst, $slack)}]]
    } else {
      dict set table $key [list 1 $slack]
    }
  }
  set rows {}
  dict for {key value} $table { lappend rows [list $key {*}$value] }
  set handle [open $::out/reports/$stage.units.txt w]
  puts $handle [format "%-60s %9s %10s" "start unit -> end unit" endpoints worst_ns]
  foreach row [lsort -real -index 2 $rows] {
    puts $handle [format "%-60s %9d %10.3f" {*}$row]
  }
  close $handle
}

# Port buffers of the pass-through join the region of their stage, since
# legalization keeps every other cell out of a region.
proc join_pass_regions {} {
  foreach {region pattern} {pass_west raw_in_* pass_east raw_out_*} {
    set group [lindex [[[block] findRegion $region] getGroups] 0]
    set joined 0
    foreach bterm [[block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr joined
        }
      }
    }
    puts "region $region: $joined port buffers joined"
  }
}

# ---- Clock network -------------------------------------------------------------------
# Nets from each clock port through buffers, inverters and clock gates.
proc clock_nets {{ports {clk link_clk sc_clk}}} {
  set queue {}
  foreach port $ports {
    set net [[[block] findBTerm $port] getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[regexp {^sg13g2_buf_} $master] && $pin eq "A"} {
        set next [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      }
      if {$next ne "" && $next ne "NULL"} { lappend queue $next }
    }
  }
  return $found
}

# A sink is the clock pin of a flip-flop or of a macro.
proc drives_clock_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] ||
        [string match sg13g2_df* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# ---- Buffer chains ---------------------------------------------------------------------
# Setup repair can string long runs of small buffers on a side path and then
# fail on it. Runs of four or more are removed, and the caller repairs again.
# With the global router live, removing them crashes in
# GlobalRouter::removeNet (run r30), so the routed stages only count them.
proc buffer_chains {{shortest 4}} {
  set members {}
  foreach inst [[block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set previous ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous ne "" && [llength [[[$previous findITerm X] getNet] getITerms]] == 2} {
      dict set members [$inst getName] [$previous getName]
    }
  }
  # Walk each run back to its head and keep the long ones.
  set names {}
  set heads {}
  foreach name [dict keys $members] {
    set length 1
    set walk $name
    while {[dict exists $members $walk]} {
      set walk [dict get $members $walk]
      incr length
      if {$length > 1000} break
    }
    if {![dict exists $heads $walk] || [dict get $heads $walk] < $length} { dict set heads $walk $length }
  }
  dict for {name previous} $members {
    set walk $name
    while {[dict exists $members $walk]} { set walk [dict get $members $walk] }
    if {[dict get $heads $walk] >= $shortest} { lappend names $name }
  }
  dict for {head length} $heads {
    if {$length >= $shortest} { lappend names $head }
  }
  set names [lsort -unique $names]
  puts "buffer chains: [llength $names] buffers in runs of $shortest or more"
  return $names
}

proc remove_buffer_chains {{shortest 4}} {
  set names [buffer_chains $shortest]
  if {[llength $names]} {
    remove_buffers {*}$names
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffering
  }
}

# ---- Detailed routing ----------------------------------------------------------------
# Detailed routing, then rounds of antenna repair, each routed again, until
# no net is over the ratio or the rounds run out.
proc route_details {stage} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYERS)
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $::out/reports/$stage.drc.rpt \
    -save_guide_updates \
    -verbose 1
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -output_drc $::out/reports/$stage.drc.rpt \
      -save_guide_updates \
      -verbose 1
  }
  check_antennas -report_file $::out/reports/$stage.antenna.rpt
  global_connect
}
