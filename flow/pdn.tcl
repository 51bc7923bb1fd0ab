# ============================================================================
# pdn.tcl  Power grid of the seeder
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 3_scan

# ---- Macro halos ---------------------------------------------------------------
# The generator treats a halo as an obstruction and drops the via stacks
# where a TopMetal1 strap crosses the rail at a halo's edge, which left the
# rails beside the link banks fed from 830 um apart (run r23). The halos are
# lifted while the grid is built and put back after.
set halos {}
foreach inst [[block] getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  lappend halos $inst [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  odb::dbBox_destroy $halo
}

# ---- Supply nets ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -----------------------------------------------------------------
# Metal1 rails join the TopMetal1 straps by via stacks. Metal5 carries no core
# strap, because one running along a rail would block every stack of the
# other net under it, and the layer is kept for the pass-through bus and the
# clock trunks. TopMetal1 straps are the block's supply pins, for the chip's
# TopMetal2 grid to land on. Nothing of the block is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- SRAM grid -----------------------------------------------------------------
# Metal5 straps cross the macros' Metal4 supply strips. A pitch of 36 um
# still crosses each band of VDD!, VDDARRAY! and VSS! with a strap of its
# net in either orientation, and leaves most of Metal5 over the macros to
# the signals that cross the link column.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_M5_WIDTH) \
  -pitch $::env(MACRO_M5_PITCH) -spacing [expr {$::env(MACRO_M5_PITCH) / 2 - $::env(MACRO_M5_WIDTH)}] \
  -offset 3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach {inst box} $halos { odb::dbBox_create $inst {*}$box }

# ---- Connection ------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/4_pdn.$net.errors
}

save_stage 4_pdn
save_picture 4_pdn
