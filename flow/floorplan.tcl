# ============================================================================
# floorplan.tcl  Outline, macros, keep-outs, regions and pins
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

read_views
read_verilog $out/1_synth.v
link_design $::env(TOP)

# ---- ABC buffers -------------------------------------------------------------
remove_buffers

# ---- Outline -----------------------------------------------------------------
# Cell area counts each flip-flop at the size of its scan twin, so that the
# utilization after scan replacement is the one planned.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin] && [$db findMaster $twin] ne "NULL"} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin $::env(DIE_MARGIN)
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} else {
  # Core of (2H - 2m) x (H - 2m) for a die of 2H x H, solved for H.
  set core_need [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set root [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_need))) / 4}]
  set step $::env(DIE_ROUNDING)
  set die_height [expr {$step * ceil($root / $step)}]
  set die_width [expr {2 * $die_height}]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set handle [open $out/reports/2_floorplan.outline w]
puts $handle [format "%-20s %.0f" cell_area_um2 $cell_area]
puts $handle [format "%-20s %.0f" macro_area_um2 $macro_area]
puts $handle [format "%-20s %.0f %.0f" die_size_um $die_width $die_height]
close $handle

# ---- Tracks ------------------------------------------------------------------
# Metal1 to Metal5 on the cells' own grid, TopMetal1 on its pitch, and no
# tracks on TopMetal2, which belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ---- Macros ------------------------------------------------------------------
set core   [[block] getCoreArea]
set left   [microns [$core xMin]]
set right  [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top    [microns [$core yMax]]
set middle [expr {($bottom + $top) / 2}]
set gap    $::env(MACRO_GAP)

proc snap {value} {
  return [expr {0.48 * floor($value / 0.48 + 1e-9)}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x] $y] -orientation $orientation
}

proc width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

set bin   [macro_instance RM_IHPSG13_1P_256x16_c2_bm_bist bin_index]
set hit0  [macro_instance RM_IHPSG13_1P_256x32_c2_bm_bist hit_bank 0]
set hit1  [macro_instance RM_IHPSG13_1P_256x32_c2_bm_bist hit_bank 1]
set hit2  [macro_instance RM_IHPSG13_1P_256x32_c2_bm_bist hit_bank 2]
set hit3  [macro_instance RM_IHPSG13_1P_256x32_c2_bm_bist hit_bank 3]
set link0 [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist link_bank 0]
set link1 [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist link_bank 1]
set link2 [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist link_bank 2]
set link3 [macro_instance RM_IHPSG13_2P_256x32_c2_bm_bist link_bank 3]

# North row, pins south
set x $left
foreach inst [list $bin $hit0 $hit1] {
  put $inst $x [expr {$top - [height $inst]}] R0
  set x [expr {$x + [width $inst] + $gap}]
}

# South row, pins north
set x $left
foreach inst [list $hit2 $hit3] {
  put $inst $x $bottom MX
  set x [expr {$x + [width $inst] + $gap}]
}

# Link column: two facing pairs, back to back across the middle gap
set north_end [expr {[microns [[$hit1 getBBox] xMax]] + $gap}]
set x [expr {$right - $::env(LINK_EAST_BAND) - [width $link0]}]
if {$x < $north_end} {
  error "the link column overlaps the north row by [expr {$north_end - $x}] um: widen DIE_SIZE"
}
set half [expr {$::env(LINK_MIDDLE_GAP) / 2.0}]
put $link0 $x [expr {$top - [height $link0]}] R0
put $link1 $x [expr {$middle + $half}] MX
put $link2 $x [expr {$middle - $half - [height $link2]}] R0
put $link3 $x $bottom MX

foreach inst [list $bin $hit0 $hit1 $hit2 $hit3 $link0 $link1 $link2 $link3] {
  $inst setPlacementStatus FIRM
}

# ---- Keep-outs ---------------------------------------------------------------
# The halo is stored with each macro, and rows are cut around it, so that
# no cell lands in the pin channel of a macro.
set halo $::env(MACRO_HALO)
foreach inst [list $bin $hit0 $hit1 $hit2 $hit3 $link0 $link1 $link2 $link3] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---- Pass-through regions ----------------------------------------------------
# Each stage sits within PASS_DEPTH of its own edge at mid-height, so that the
# whole link_clk period is left for the run across the die.
lassign [pass_through_stages] first second
if {![llength $first] || ![llength $second]} {
  error "pass-through stages not found ([llength $first] and [llength $second] cells)"
}
set depth  $::env(PASS_DEPTH)
set reach  [expr {$::env(PASS_HEIGHT) / 2.0}]
set places [list \
  pass_west $first  $left                       [expr {$left + $depth}] \
  pass_east $second [expr {$right - $depth}]    $right]
foreach {name members x0 x1} $places {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu [expr {$middle - $reach}]] [dbu $x1] [dbu [expr {$middle + $reach}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "region $name: [llength $members] cells"
}

# ---- Pins --------------------------------------------------------------------
place_block_pins

save_stage 2_floorplan
save_picture 2_floorplan
