# ============================================================================
# detail_route.tcl  Detailed routing
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 7_1_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $out/reports/7_2_detail_route.drc.rpt \
  -save_guide_updates \
  -verbose 1

# ---- Antennas left by the router -------------------------------------------------------
# Diodes added here are routed by a second, incremental pass.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $out/reports/7_2_detail_route.drc.rpt \
    -verbose 1
}
check_antennas -report_file $out/reports/7_2_detail_route.antenna.rpt
global_connect

save_stage 7_2_detail_route
