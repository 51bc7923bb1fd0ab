# ============================================================================
# timing_report.tcl  Derated timing of a database, one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

set odb    $::env(ODB)
set mode   $::env(MODE)
set corner $::env(FLOW_CORNER)
set folder $::env(TIMING_DIR)
file mkdir $folder
set report $folder/timing_${mode}_${corner}.txt
set failures {}

proc give_up {message} {
  puts "TIMING FAIL: $message"
  puts "timing_report: FAIL ($::mode, $::corner)"
  exit 1
}

proc heading {title} {
  set handle [open $::report a]
  puts $handle ""
  puts $handle [string repeat = 78]
  puts $handle $title
  puts $handle [string repeat = 78]
  close $handle
}

proc note {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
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
  give_up "mode $mode, corner $corner cannot be loaded: $message"
}

# ---- Parasitics ------------------------------------------------------------------
set spef $folder/seeder.spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { set spef $::env(SPEF) }
source scripts/parasitics.tcl
set parasitics [load_parasitics $odb $spef]

# ---- Derates ---------------------------------------------------------------------
# The timer has no report of its derates, so they are read back from the
# constraints it writes out, and compared with the specification's values.
set written $folder/timing_${mode}_${corner}.sdc
write_sdc -no_timestamp $written
set derate [dict create early,cell "" early,net "" late,cell "" late,net ""]
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {![string match set_timing_derate* $line] || [lsearch $line -cell_check] >= 0} continue
  set value [lindex $line end]
  set edges [expr {[lsearch $line -early] >= 0 ? "early" : [lsearch $line -late] >= 0 ? "late" : "early late"}]
  set kinds [expr {[lsearch $line -cell_delay] >= 0 ? "cell" : [lsearch $line -net_delay] >= 0 ? "net" : "cell net"}]
  foreach edge $edges { foreach kind $kinds { dict set derate $edge,$kind $value } }
}
close $handle
set expected [dict create early,cell 0.95 early,net 0.95 late,cell [expr {$corner eq "slow" ? 1.113 : 1.05}] late,net 1.05]
dict for {key value} $expected {
  set found [dict get $derate $key]
  if {$found eq "" || abs($found - $value) > 0.0005} {
    lappend failures "derate $key is '$found', the specification gives $value at the $corner corner"
  }
}

# ---- Header ----------------------------------------------------------------------
set commit [expr {[catch {exec git rev-parse --short HEAD} hash] ? "unknown" : $hash}]
set handle [open $report w]
puts $handle "Timing of the seeder, mode $mode, $corner corner"
puts $handle ""
puts $handle [format "%-22s %s" database "$odb ([clock format [file mtime $odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"]
puts $handle [format "%-22s %s" "scripts at commit" $commit]
puts $handle [format "%-22s %s" constraints "constraints/$mode.sdc, clocks propagated"]
puts $handle [format "%-22s %s" parasitics $parasitics]
puts $handle [format "%-22s %s" "late cell derate"  [dict get $derate late,cell]]
puts $handle [format "%-22s %s" "late net derate"   [dict get $derate late,net]]
puts $handle [format "%-22s %s" "early cell derate" [dict get $derate early,cell]]
puts $handle [format "%-22s %s" "early net derate"  [dict get $derate early,net]]
close $handle

# ---- Clocks ----------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} { give_up "no clock in mode $mode" }
set summary {}
foreach clock $clocks {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    heading "Worst $check path into $clock"
    if {[llength $paths] == 0} {
      lappend failures "no $check path into $clock"
      note "none"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend summary [format "%-34s %10.3f" "$clock $check" $slack]
    report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  }
}

# ---- Port budgets ----------------------------------------------------------------
set interfaces {
  hit      {hit_*}
  seed     {seed_*}
  raw      {raw_in_* raw_out_*}
  register {sc_req sc_write sc_addr* sc_wdata* sc_rst_n sc_ack sc_rdata*}
}
dict for {interface patterns} $interfaces {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  foreach {side ports option} [list in $inputs -from out $outputs -to] {
    if {[llength $ports] == 0} {
      lappend failures "interface $interface has no $side ports"
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay $option $ports -group_path_count 1 -sort_by_slack]
      heading "Port budget, $interface $side, $check"
      if {[llength $paths] == 0} {
        lappend failures "no $check path for the $interface $side ports"
        note "none"
        continue
      }
      lappend summary [format "%-34s %10.3f" "$interface $side $check" [get_property [lindex $paths 0] slack]]
      report_checks -path_delay $delay $option $ports -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
  }
}

# ---- Latency and skew ------------------------------------------------------------
# report_clock_skew fails on its -clocks option in this OpenROAD build, so
# the skew of every clock is reported at once.
foreach clock $clocks {
  heading "Latency of $clock"
  if {[catch {report_clock_latency -clocks [get_clocks $clock] -digits 3 >> $report} message]} {
    lappend failures "latency of $clock: $message"
  }
}
heading "Skew of every clock"
if {[catch {
  report_clock_skew -setup -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report
} message]} {
  lappend failures "clock skew: $message"
}
set handle [open $report]
set text [read $handle]
close $handle
foreach clock $clocks {
  if {[string first "Clock $clock\n" $text] < 0} { lappend failures "no latency or skew line for $clock" }
}

# ---- Summary ---------------------------------------------------------------------
heading "Worst slack by clock and interface (ns)"
foreach line $summary { note $line }
foreach failure $failures { note "FAIL: $failure" }

foreach line $summary { puts $line }
puts "report: $report"
foreach failure $failures { puts "TIMING FAIL: $failure" }
if {[llength $failures]} {
  puts "timing_report: FAIL ($mode, $corner)"
  exit 1
}
puts "timing_report: PASS ($mode, $corner), every section written"
