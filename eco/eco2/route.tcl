# ============================================================================
# route.tcl  Recovery changes routed, antennas, fill and extraction
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl
source [file dirname [info script]]/../trunks.tcl

set eco_name $::env(NAME)
read_start_state $out/eco2_start.tcl
# The route starts from step 3, or, after an undo, from the undo's
# database with only the nets of the changes put back.
set from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "eco2_3_sizing"}]
read_views
read_db $out/$from.odb

# ---- Global route of the changed nets -------------------------------------------------------------
# The router of a fresh session has no nets of its own, so
# global_route -start_incremental and -end_incremental there route nothing:
# run r42's changed nets kept the guides of release 1.2, and the new nets
# of r43a's put-back buffers got none and stayed open. A plain global
# route after the changes routes every signal net without a wire, with
# the routed wires taken off the capacity, so the wires of each changed
# net, and of each net of a resized cell, are destroyed first. The trunks
# lose their rule until the end of the global route, as in release 1.2's
# ECO.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [clock_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}
remove_fillers

# A buffer that a check put back has a new output net without wire, so
# every signal net without wire is routed too.
set changed [dict create]
if {$from eq "eco2_5_undo"} {
  source $out/reports/eco2_undo.tcl
  foreach name $::eco2_route_nets { dict set changed $name [[block] findNet $name] }
} else {
  foreach net [changed_nets] { dict set changed [$net getName] $net }
}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] $net
  }
}
set ::eco2_resized {}
source $out/reports/eco2_sizing.tcl
if {$from ne "eco2_5_undo"} {
  foreach entry $::eco2_resized {
    foreach net [cell_nets [[block] findInst [lindex $entry 0]]] { dict set changed [$net getName] $net }
  }
}

# A resized tree cell's output pin moved. Its input pin was joined to the
# held trunk by the tree step, so only the output net is routed again. A
# resized dummy load drives nothing, and its input net is routed again
# unless it is a trunk, which the tree step joined.
set ::eco2_tree {}
source $out/reports/eco2_tree.tcl
if {$from ne "eco2_5_undo"} {
  foreach entry $::eco2_tree {
    set inst [[block] findInst [lindex $entry 0]]
    if {[lindex $entry 3] eq "load"} {
      set net [[$inst findITerm A] getNet]
      if {$net ni $trunk_nets} { dict set changed [$net getName] $net }
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net in $trunk_nets} { error "eco2: [lindex $entry 0] drives trunk [$net getName]" }
    dict set changed [$net getName] $net
  }
}
# A trunk that lost its wire here would be routed as a data net.
foreach net $trunk_nets {
  if {[dict exists $changed [$net getName]]} { error "eco2: trunk [$net getName] is among the nets to route again" }
}
set signal_count [llength [signal_nets]]

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire length] [$wire count]]
}
set start_wires [dict create]
foreach net [signal_nets] {
  if {[dict exists $changed [$net getName]]} continue
  dict set start_wires [$net getName] [wire_print $net]
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
puts [format "eco2: wires of %d of %d signal nets cleared (%.2f%%)" [dict size $changed] $signal_count \
  [expr {100.0 * [dict size $changed] / $signal_count}]]

global_route -allow_congestion -verbose \
  -congestion_report_file $out/reports/eco2.congestion.rpt
set unrouted {}
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ![llength [$net getGuides]]} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "eco2: [llength $unrouted] changed nets have no route guides: [lrange $unrouted 0 9]" }
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
global_connect

set stage eco2

# ---- Trunks held ---------------------------------------------------------------------
set held [hold_trunks $stage]
if {[dict size $held] != [llength $trunk_nets]} {
  error "eco2: [dict size $held] of [llength $trunk_nets] trunk nets held"
}

# ---- Detailed routing ------------------------------------------------------------------
proc route_changes {stage} {
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $::out/reports/$stage.drc.rpt \
    -save_guide_updates \
    -verbose 1
  set handle [open $::out/reports/$stage.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "eco2: $markers routing violations after detailed routing"
}
route_changes $stage

# ---- Antennas --------------------------------------------------------------------------
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  route_changes $stage
}
release_trunks $stage $held
check_antennas -report_file $out/reports/$stage.antenna.rpt
global_connect

# ---- Cells and nets changed ---------------------------------------------------------------------------
set added {}
set moved_cells {}
set resized {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $::start_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
    continue
  }
  lassign [dict get $::start_cells $name] master x y orient
  lassign [cell_state $inst] now_master now_x now_y now_orient
  if {$x != $now_x || $y != $now_y || $orient ne $now_orient} { lappend moved_cells $name }
  if {$master ne $now_master} { lappend resized [list $name $master $now_master] }
}
set removed {}
dict for {name state} $::start_cells {
  if {[string match sg13g2_fill* [lindex $state 0]]} continue
  if {[[block] findInst $name] eq "NULL"} { lappend removed [list $name [lindex $state 0]] }
}
if {[llength $moved_cells]} { error "eco2: start cells moved: $moved_cells" }

set moved_nets {}
dict for {name print} $start_wires {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [wire_print $net] ne $print} { lappend moved_nets $name }
}
# After an undo the nets of the first route stay in the record.
set routed_before {}
if {$from eq "eco2_5_undo" && [file exists $out/reports/eco2_changes.txt]} {
  set handle [open $out/reports/eco2_changes.txt]
  foreach {- name} [regexp -all -inline -line {^net\s+(\S+)$} [read $handle]] { lappend routed_before $name }
  close $handle
}
foreach name $routed_before {
  set net [[block] findNet $name]
  if {$net ne "NULL" && ![dict exists $changed $name]} { dict set changed $name $net }
}
set handle [open $out/reports/eco2_changes.txt w]
puts $handle "cells added   [llength $added]"
puts $handle "cells removed [llength $removed]"
puts $handle "cells resized [llength $resized]"
puts $handle "nets changed  [dict size $changed] of $signal_count signal nets"
puts $handle "nets moved    [llength $moved_nets] by the router, besides the nets changed"
foreach entry [lsort -index 0 $added] { puts $handle "added   [join $entry { }]" }
foreach entry [lsort -index 0 $removed] { puts $handle "removed [join $entry { }]" }
foreach entry [lsort -index 0 $resized] { puts $handle "resized [join $entry { }]" }
foreach name [lsort [dict keys $changed]] { puts $handle "net     $name" }
foreach name $moved_nets { puts $handle "moved   $name" }
close $handle
puts "eco2: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [dict size $changed] nets rerouted for their changes, [llength $moved_nets] more moved by the router"

# ---- Fill and the ECO's database -------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $out/final
write_db  $out/final/$eco_name.odb
if {$from ne "eco2_5_undo"} { file copy -force $out/final/$eco_name.odb $out/eco2_4_route.odb }
write_def $out/final/$eco_name.def
write_verilog $out/final/$eco_name.v

# ---- Extraction --------------------------------------------------------------------------------------
# Extracted in a session of its own, as in the flow's ECO round, since the
# extractor rewrites the wires of the session that runs it.
proc extract {odb spef} {
  set script [file rootname $spef].extract.tcl
  set handle [open $script w]
  puts $handle "source $::env(FLOW_DIR)/lib.tcl"
  puts $handle "read_db $odb"
  puts $handle "kit_cut_resistance"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    -log [file rootname $spef].extract.log $script >@ stdout 2>@ stderr
  set empty [exec awk {
    /^\*D_NET/ { net = $2; pins = 0; conn = 0 }
    /^\*CONN/  { conn = 1; next }
    conn && /^\*[PI] / { pins++ }
    /^\*CAP/   { if (conn && pins == 0) print net; conn = 0 }
  } $spef]
  if {$empty ne ""} { error "eco2: [llength $empty] nets with no connection in $spef: [lrange $empty 0 9]" }
}
extract $out/final/$eco_name.odb $out/final/$eco_name.spef
if {$from ne "eco2_5_undo"} { file copy -force $out/final/$eco_name.spef $out/eco2_4_route.spef }
puts "eco2: done"
