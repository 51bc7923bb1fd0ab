# ============================================================================
# check_views.tcl  Load the hand-off views back into OpenROAD
# ============================================================================

set views $::env(VIEWS_DIR)
set check $::env(CHECK)

proc give_up {message} {
  puts "VIEWS FAIL: $message"
  puts "check_views: FAIL ($::check)"
  exit 1
}

proc load {what script} {
  if {[catch {uplevel #0 $script} message]} { give_up "$what: $message" }
}

# ---- Abstract and timing models -------------------------------------------------
# The signal pins of the abstract and of each model must be the same. A
# model lists each bus both whole and bit by bit, and the bits count here.
if {$check eq "abstract"} {
  load "technology LEF" { read_lef $::env(TECH_LEF) }
  load seeder.lef { read_lef $views/seeder.lef }
  set master [[ord::get_db] findMaster seeder]
  if {$master eq "NULL"} { give_up "seeder.lef defines no macro seeder" }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
  }
  set pins [lsort $pins]
  puts "seeder.lef: [llength $pins] signal pins, [llength [$master getMTerms]] pins in all"
  foreach corner {slow typical fast} {
    load seeder_$corner.lib { read_liberty $views/seeder_$corner.lib }
    if {[get_lib_cells -quiet seeder_$corner/seeder] eq ""} {
      give_up "seeder_$corner.lib has no cell seeder in library seeder_$corner"
    }
    set names [lmap port [get_lib_pins seeder_$corner/seeder/*] {get_name $port}]
    set buses [lsort -unique [lmap name $names {
      expr {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] ? $bus : [continue]}
    }]]
    set ports [lsort [lmap name $names { expr {$name in $buses ? [continue] : $name} }]]
    if {$ports ne $pins} {
      set missing [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
      set extra   [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
      give_up "seeder_$corner.lib and seeder.lef differ: not in the model [lrange $missing 0 9], not in the abstract [lrange $extra 0 9]"
    }
    puts "seeder_$corner.lib: cell seeder with the [llength $ports] signal pins of the abstract"
  }
  puts "check_views: PASS ($check)"
  exit 0
}

# ---- Netlist with supply pins ------------------------------------------------------
# The kit's Liberty gives fill and antenna cells no supply pins, so this
# netlist links against the cell and SRAM LEFs alone, where every supply
# pin is defined. Each LEF master then reports that it has no Liberty cell.
if {$check eq "power"} {
  suppress_message ORD 2011
  load "cell and SRAM LEFs" {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro $::env(MACROS) { read_lef $::env(SRAM_DIR)/lef/$macro.lef }
  }
  load seeder_pg.v { read_verilog $views/seeder_pg.v }
  load "link of seeder_pg.v" { link_design seeder }
  set cells [llength [get_cells *]]
  puts "seeder_pg.v: linked, $cells cells, [llength [get_ports *]] ports"
  if {$cells == 0} { give_up "seeder_pg.v links an empty design" }
  foreach supply {VDD VSS} {
    if {[get_ports -quiet $supply] eq ""} { give_up "seeder_pg.v has no port $supply" }
  }
  puts "check_views: PASS ($check)"
  exit 0
}

# ---- Netlist, parasitics and constraints ----------------------------------------
source $::env(FLOW_DIR)/lib.tcl
load "cell and SRAM views" { read_views 1 }
load seeder.v { read_verilog $views/seeder.v }
load "link of seeder.v" { link_design seeder }
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]
puts "seeder.v: linked, $cells cells, $ports ports"
if {$cells == 0 || $ports == 0} { give_up "seeder.v links an empty design" }

set corner $::env(FLOW_CORNER)
set mode   $::env(MODE)
puts "check_views: reading seeder_$corner.spef"
load seeder_$corner.spef { read_spef $views/seeder_$corner.spef }
# Drivers without a load, such as unread inputs, unused SRAM outputs and the
# tree builder's dummy loads, have no wire and count as unannotated.
set annotation $views/logs/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] \n]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  give_up "report_parasitic_annotation printed no count of unannotated drivers"
}
set loaded {}
set partial 0
foreach line [lrange $lines 1 end] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} break
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string first / $name] < 0} {
    if {[get_ports -quiet $name] eq ""} { give_up "report_parasitic_annotation names $name, which is no port or pin" }
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { give_up "report_parasitic_annotation names $name, which is no port or pin" }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "seeder_$corner.spef: $listed drivers unannotated, [llength $loaded] of them with a load, $partial partially annotated"
if {[llength $loaded] || $partial} {
  give_up "seeder_$corner.spef leaves loaded drivers unannotated: [lrange $loaded 0 9], see $annotation"
}
puts "check_views: reading seeder_${mode}_$corner.sdc"
load seeder_${mode}_$corner.sdc { read_sdc $views/seeder_${mode}_$corner.sdc }
puts "check_views: read seeder_${mode}_$corner.sdc"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk link_clk sc_clk}} { give_up "seeder_${mode}_$corner.sdc defines the clocks {$clocks}" }
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns, clock uncertainty included" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "check_views: PASS ($check $mode $corner)"
