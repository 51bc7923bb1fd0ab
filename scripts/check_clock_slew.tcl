# ============================================================================
# check_clock_slew.tcl  Clock transitions of a database, one corner and mode
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

set odb    $::env(ODB)
set mode   $::env(MODE)
set corner $::env(FLOW_CORNER)
set report $::env(REPORT)
set limit  0.4
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}
file mkdir [file dirname $report]

proc give_up {message} {
  puts "CLOCK SLEW FAIL: $message"
  puts "check_clock_slew: FAIL ($::corner, $::mode)"
  exit 1
}

# ---- Views and constraints -------------------------------------------------------
if {![file exists $odb]} { give_up "$odb is missing" }
if {[catch {
  read_views 0
  read_db $odb
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  read_wire_rc
} message]} {
  give_up "corner $corner, mode $mode cannot be loaded: $message"
}

# ---- Parasitics ------------------------------------------------------------------
set spef [file rootname $report].spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { set spef $::env(SPEF) }
source scripts/parasitics.tcl
set parasitics [load_parasitics $odb $spef]

# ---- Clock network ---------------------------------------------------------------
# Each clock is followed from its root port through buffers, inverters and
# clock gates. Every pin on a net reached is a pin of the clock network.
array set pins_of {}
set net_count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins_of($name) {}
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend queue [get_nets [[$bterm getNet] getName]]
    lappend pins_of($name) $source
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    incr net_count
    foreach pin [get_pins -of_objects $net] {
      lappend pins_of($name) $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set library [get_lib_cells -quiet -of_objects $cell]
      if {$library eq ""} continue
      set through 0
      if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
        set through 1
      } elseif {[string match *lgcp* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
        set through 1
      }
      if {!$through} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} { lappend queue $next }
      }
    }
  }
}

# The timer's own list of clock nets must hold nothing the walk missed.
set timer_nets [llength [sta::find_all_clk_nets]]

# ---- Transitions -----------------------------------------------------------------
set handle [open $report w]
puts $handle "Clock transitions over $limit ns"
puts $handle "database    $odb"
puts $handle "corner      $corner"
puts $handle "mode        $mode"
puts $handle "parasitics  $parasitics"
puts $handle ""
puts $handle [format "%-9s %-70s %-22s %9s" clock pin cell slew_ns]
set failures {}
set total 0
foreach clock [lsort [array names pins_of]] {
  set worst -1.0
  set worst_pin none
  set over 0
  set count 0
  foreach pin $pins_of($clock) {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    incr count
    set name [get_full_name $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      puts $handle [format "%-9s %-70s %-22s %9.3f" $clock $name $cell $slew]
    }
  }
  incr total $count
  puts [format "%-9s %6d pins  worst %.3f ns at %s  %d over %.2f ns" $clock $count $worst $worst_pin $over $limit]
  if {$count == 0} { lappend failures "no clock pin found for $clock" }
  if {$over} { lappend failures "$over pins of $clock over $limit ns, worst [format %.3f $worst] ns at $worst_pin" }
}
if {[array size pins_of] == 0} { lappend failures "no clock defined in mode $mode" }
if {$timer_nets > $net_count} {
  lappend failures "the timer knows $timer_nets clock nets, the walk found $net_count"
}
close $handle

# ---- Verdict ---------------------------------------------------------------------
puts "parasitics: $parasitics"
puts "$total clock pins on $net_count nets (timer: $timer_nets clock nets), table in $report"
foreach failure $failures { puts "CLOCK SLEW FAIL: $failure" }
if {[llength $failures]} {
  puts "check_clock_slew: FAIL ($corner, $mode)"
  exit 1
}
puts "check_clock_slew: PASS ($corner, $mode)"
