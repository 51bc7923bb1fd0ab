# ============================================================================
# views.tcl  Hand-off views of a seeder database
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

set views  $::env(VIEWS_DIR)
set step   $::env(VIEWS_STEP)
set corner $::env(FLOW_CORNER)
file mkdir $views

read_views 0
read_db $::env(ODB)

# A database with wires on the clock net has its tree built and is routed.
set routed [expr {[[[block] findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed

# ---- Abstract and netlists -----------------------------------------------------
# The abstract blocks every layer that the block uses, so the top routes
# over it on TopMetal2 alone and reaches only the pins.
if {$step eq "netlist"} {
  write_abstract_lef -bloat_occupied_layers $views/seeder.lef
  write_verilog $views/seeder.v
  write_verilog -include_pwr_gnd $views/seeder_pg.v
  exit
}

# ---- Parasitics ----------------------------------------------------------------
# The kit flow's extraction rules hold one RC model, so each corner's SPEF
# is the typical extraction with that corner's wire capacitance scale. The
# shift and model steps read the SPEF that their corner's func step wrote.
set spef $views/seeder_$corner.spef
if {!$routed} {
  puts "views: [file tail $::env(ODB)] is not routed, so $corner has no SPEF and uses placement estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$step eq "func"} {
  kit_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/seeder_typical_rc.spef
  scale_spef $views/seeder_typical_rc.spef $spef $corner
  file delete $views/seeder_typical_rc.spef
  read_spef $spef
} else {
  read_spef $spef
}

# ---- Constraints ---------------------------------------------------------------
if {$step ne "model"} {
  read_sdc constraints/$step.sdc
  write_sdc -no_timestamp $views/seeder_${step}_$corner.sdc
  exit
}

# ---- Timing model --------------------------------------------------------------
# Derates, uncertainty and port drivers are the top's to apply. The drive of
# the clock port would count into every arc, and OpenSTA cannot unset a
# driving cell, so set_driving_cell is void while the SDC is read.
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
write_timing_model -library_name seeder_$corner -cell_name seeder $views/seeder_$corner.lib
