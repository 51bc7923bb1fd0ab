# ============================================================================
# scan.tcl  Scan flip-flop replacement ahead of the power grid
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 2_floorplan

# scan_replace fails once the power grid exists on this kit, so it runs here.
# Chains are stitched after global placement, ten of them, one clock each.
set_dft_config -max_chains 10 -clock_mixing no_mix
scan_replace

# ---- Interim scan hookup ---------------------------------------------------------
# Until the chains are stitched, every scan enable joins scan_en and every
# scan input takes its own flip-flop's output, so that no scan pin floats
# and each flop holds its value in shift. Stitching rewires the scan inputs.
set enable [[block] findNet scan_en]
if {$enable eq "NULL"} { error "no scan_en net" }
set scan 0
set plain 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} { incr plain }
  if {![string match sg13g2_sdf* $name]} continue
  incr scan
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [block] "[$inst getName]_scan_hold"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect $output
}
puts "scan flip-flops $scan, plain flip-flops $plain"
if {$plain} { error "$plain flip-flops have no scan twin" }

save_stage 3_scan
