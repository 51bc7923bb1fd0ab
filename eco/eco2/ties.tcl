# ============================================================================
# ties.tcl  Recovery step 1, tie cells shared between nearby loads
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl

read_views
file delete $out/reports/eco2_timing.txt
read_db $::env(BASE_ODB)
write_start_state $out/eco2_start.tcl

# ---- Sharing -------------------------------------------------------------------------
# Each moved load leaves its tie without a load, and that tie and its net
# are removed. No cell is added or moved.
set plan [plan_tie_sharing $::env(TIE_DISTANCE) 8]
set emptied [dict create]
foreach move $plan {
  lassign $move iterm net owner
  $iterm disconnect
  $iterm connect $net
  dict set emptied [$owner getName] $owner
}

set removed {}
dict for {name inst} $emptied {
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
  set loads 0
  if {$output ne "" && $output ne "NULL"} {
    foreach iterm [$output getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  }
  if {$loads > 0} { error "eco2: tie $name still has $loads loads" }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
}

set handle [open $out/reports/eco2_ties.txt w]
puts $handle "loads moved  [llength $plan]"
puts $handle "ties removed [llength $removed]"
foreach entry [lsort -index 0 $removed] { puts $handle "removed [join $entry { }]" }
close $handle
puts "eco2: [llength $plan] loads moved onto shared ties, [llength $removed] ties removed"

save_stage eco2_1_ties
