# ============================================================================
# cts.tcl  Clock trees of clk, link_clk and sc_clk
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 5_3_detail_place
read_constraints

# ---- Trees ---------------------------------------------------------------------------
# The kit's Liberty limits every output to a fanout of 8, clock buffers too,
# so leaf clusters hold at most 8 sinks.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -apply_ndr none
repair_clock_nets
detailed_placement
global_connect

# ---- Trunk rule ----------------------------------------------------------------------
# Every clock net that reaches no sink, from the root port to the last
# buffer before the leaves, is a trunk. Trunks take twice the minimum width
# and spacing on Metal4 and Metal5. Leaf nets keep the default rule.
create_ndr -name clock_trunk \
  -width   "Metal4 $::env(TRUNK_WIDTH) Metal5 $::env(TRUNK_WIDTH)" \
  -spacing "Metal4 $::env(TRUNK_SPACING) Metal5 $::env(TRUNK_SPACING)"
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
foreach net [clock_nets] {
  if {[drives_clock_sink $net]} {
    incr leaves
  } else {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "clock nets: $trunks trunk, $leaves leaf"

# ---- Timing with the built tree --------------------------------------------------------
set ::clock_tree_built 1
read_constraints
report_stage 6_1_cts
report_clock_skew -digits 3 > $out/reports/6_1_cts.skew.txt
save_stage 6_1_cts
save_picture 6_1_cts
