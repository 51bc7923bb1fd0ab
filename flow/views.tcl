# ============================================================================
# views.tcl  Hand-off views of a seeder database
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

set views $::env(VIEWS_DIR)
set step  $::env(VIEWS_STEP)
file mkdir $views/logs

read_views 0
read_db $::env(ODB)
if {[[[block] findNet clk] getWire] eq "NULL"} {
  error "views: [file tail $::env(ODB)] is not routed"
}
set ::clock_tree_built 1

# ---- Abstract and netlists -----------------------------------------------------
# OpenROAD's abstract leaves the strip above the last shape of each layer
# open, lays its obstructions over the pins and gives the pins no antenna
# figures. scripts/abstract_lef.py writes seeder.lef again from it, with
# the gate and diffusion areas of the cell pins on each port's net.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/logs/seeder_openroad.lef
  set handle [open $views/logs/seeder_pin_loads.txt w]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set pins [lmap iterm [[$bterm getNet] getITerms] {
      string cat [[[$iterm getInst] getMaster] getName] / [[$iterm getMTerm] getName]
    }]
    puts $handle [join [linsert $pins 0 [$bterm getName]] " "]
  }
  close $handle
  write_verilog $views/seeder.v
  write_verilog -include_pwr_gnd $views/seeder_pg.v
  exit
}

# ---- Parasitics ----------------------------------------------------------------
# The kit flow's extraction rules hold one RC model, so each corner's SPEF
# is the one extraction with that corner's wire capacitance scale.
if {$step eq "spef"} {
  kit_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/seeder_typical_rc.spef
  foreach corner {slow typical fast} {
    scale_spef $views/seeder_typical_rc.spef $views/seeder_$corner.spef $corner
  }
  file delete $views/seeder_typical_rc.spef
  exit
}

set corner $::env(FLOW_CORNER)
read_spef $views/seeder_$corner.spef

# ---- Constraints ---------------------------------------------------------------
# The timer writes every budget out as a plain delay against the register
# that sdc.tcl chose at this corner, and every derate of the corner.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp -digits 4 $views/seeder_${mode}_$corner.sdc
  exit
}

# ---- Timing model --------------------------------------------------------------
# Clock uncertainty and port drivers are the top's to apply. The drive of
# the clock port would count into every arc, and OpenSTA cannot unset a
# driving cell, so set_driving_cell is void while the SDC is read. The port
# delays are void too, since the model measures from the ports.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command saved_$command
  proc $command {args} {}
}
read_sdc constraints/func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename saved_$command $command
}
unset_clock_uncertainty -setup -hold [all_clocks]

# The crossings between clk and sc_clk have no common period, which every
# measured path through them reports again.
suppress_message STA 1010

# OpenSTA writes the model without the derates, so each arc is measured
# with them and without, and the model's value is moved by the difference.
set plain $views/logs/seeder_${corner}_underated.lib
write_timing_model -library_name seeder_$corner -cell_name seeder $plain

set handle [open $plain]
set liberty [split [read $handle] \n]
close $handle
set related [dict create]
set pin ""
foreach line $liberty {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} { dict set related $pin $clock }
}
if {![dict size $related]} { error "views: the model in $plain relates no pin to a clock" }

# ---- Measurement ---------------------------------------------------------------
# Each pin is timed against its model clock with zero port delays, and
# outputs at the model's smallest load, so that each measured slack moves
# exactly as the model value does.
set smallest_load 0.001
dict for {pin clock} $related {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
    set_load $smallest_load $port
  }
}

proc worst {options {figure slack}} {
  set paths [find_timing_paths {*}$options -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  if {$figure eq "slack"} { return [get_property $path slack] }
  return [sta::time_sta_ui [$path data_arrival_time]]
}

proc clock_latencies {} {
  set file $::views/logs/latency_$::corner.txt
  set found [dict create]
  foreach clock [lsort -unique [dict values $::related]] {
    report_clock_latency -clock [get_clocks $clock] -digits 5 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $text -> low high]} {
        error "views: no $edge latency of $clock"
      }
      dict set found $clock $edge [list $low $high]
    }
  }
  file delete $file
  return $found
}

proc measure {} {
  set found [dict create]
  dict for {pin clock} $::related {
    set port [get_ports $pin]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      if {$input} {
        dict set found $pin $edge setup [worst [list -${edge}_from $port -path_delay max]]
        dict set found $pin $edge hold  [worst [list -${edge}_from $port -path_delay min]]
      } else {
        dict set found $pin $edge max [worst [list -${edge}_to $port -path_delay max] arrival]
        dict set found $pin $edge min [worst [list -${edge}_to $port -path_delay min] arrival]
      }
    }
  }
  return [list $found [clock_latencies]]
}

unset_timing_derate
lassign [measure] underated underated_latency
source constraints/derate.tcl
lassign [measure] derated derated_latency

# ---- Derated model -------------------------------------------------------------
# A constraint moves by the slack lost, a clock-to-output arc by the arrival
# gained, and the load slope of the output stage takes the cell derate. The
# fast model gives early arrivals at its outputs, for hold at the top.
set early [expr {$corner eq "fast"}]
set slope_derate [expr {$early ? 0.95 : $late_cell}]

proc figure {table pin edge kind} {
  set value [dict get $table $pin $edge $kind]
  if {$value eq ""} { error "views: $pin $edge $kind has no path" }
  return $value
}

proc shift {pin edge kind} {
  return [expr {[figure $::underated $pin $edge $kind] - [figure $::derated $pin $edge $kind]}]
}

proc output_shift {pin edge} {
  set kind [expr {$::early ? "min" : "max"}]
  return [expr {[figure $::derated $pin $edge $kind] - [figure $::underated $pin $edge max]}]
}

set patched {}
set pin ""
set type ""
set table ""
set moved 0
foreach line $liberty {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type\s*:\s*(\S+);} $line -> type
  regexp {^\s*(\w+)\((?:scalar|\w+)\)\s*\{} $line -> table
  if {![regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    lappend patched $line
    continue
  }
  set values [lmap value [split $numbers ,] {string trim $value}]
  switch -glob -- "$type $table" {
    "setup_rising *_constraint" -
    "hold_rising *_constraint" {
      set edge [expr {[string match rise* $table] ? "rise" : "fall"}]
      set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set change [shift $pin $edge $kind]
      set values [lmap value $values {expr {$value + $change}}]
    }
    "rising_edge cell_*" {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set change [output_shift $pin $edge]
      set first [lindex $values 0]
      set values [lmap value $values {expr {$first + $change + $slope_derate * ($value - $first)}}]
    }
    "rising_edge *_transition" {}
    "min_clock_tree_path cell_*" -
    "max_clock_tree_path cell_*" {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set index [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
      set change [expr {[lindex [dict get $derated_latency $pin $edge] $index] -
                        [lindex [dict get $underated_latency $pin $edge] $index]}]
      set values [lmap value $values {expr {$value + $change}}]
    }
    default {
      error "views: no derate rule for the $table table of a $type arc on $pin"
    }
  }
  incr moved
  lappend patched "$head[join [lmap value $values {format %.5f $value}] {,}]$tail"
}

# ---- Library header and supply pins ---------------------------------------------
# OpenSTA writes the supplies as plain input pins and the area without its
# semicolon. They become pg_pins on the corner's voltage, and the library
# says how it was made.
set note "derated as the block was closed: late cell $late_cell, late net 1.05, early 0.95,\
  [expr {$early ? "outputs at their early" : "outputs at their late"}] arrival; clock uncertainty and port drivers left out"
set voltage ""
set supply ""
set written {}
foreach line $patched {
  if {[regexp {^\s*comment\s*:\s*"";} $line]} {
    set line "  comment                        : \"$note\";"
  } elseif {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage]} {
    lappend written $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
    continue
  } elseif {[regexp {^(\s*)area\s*:\s*([0-9.]+)\s*$} $line -> indent area]} {
    set line "${indent}area : $area;"
  } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{} $line -> indent supply]} {
    set pg_type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
    lappend written "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : $supply;" "${indent}  pg_type : $pg_type;"
    continue
  } elseif {$supply ne ""} {
    if {[regexp {^\s*\}} $line]} {
      set supply ""
    } elseif {[regexp {^\s*(direction|capacitance)\s*:} $line]} {
      continue
    }
  }
  lappend written $line
}
if {$voltage eq ""} { error "views: $plain gives no nominal voltage" }
if {[llength [lsearch -all -regexp $written {pg_pin\("(VDD|VSS)"\)}]] != 2} {
  error "views: $plain has no supply pins VDD and VSS"
}
if {[lsearch -regexp $written {^\s*comment\s*:.*derated}] < 0} { error "views: $plain has no comment to hold the note" }

set handle [open $views/seeder_$corner.lib w]
puts -nonewline $handle [join $written \n]
close $handle
puts "views: seeder_$corner.lib, $moved tables moved, $note"
