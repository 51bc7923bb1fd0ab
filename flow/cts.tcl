# ============================================================================
# cts.tcl  Clock trees of clk, link_clk and sc_clk
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

open_stage 5_3_detail_place
read_constraints

# ---- SRAM clock pins -----------------------------------------------------------------
# The macros' clock pins are taken off the clock net for the tree builder,
# which would give them a tree of their own, and are hung on the tree
# afterwards beside the leaf buffer of their read registers.
set sram_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend sram_pins $inst $iterm
    $iterm disconnect
  }
}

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
  -apply_ndr none
repair_clock_nets

# ---- SRAM clocks beside their read registers --------------------------------------------
# A read register takes the macro's output directly or through one buffer.
# Each macro gets a buffer of its own on the parent net of the leaf that
# clocks most of its read registers, so both see the same tree depth.
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_buf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        foreach next [[[$inst findITerm X] getNet] getITerms] {
          if {[string match sg13g2_sdf* [[[$next getInst] getMaster] getName]]} { lappend found [$next getInst] }
        }
      }
    }
  }
  return $found
}

set index 0
dict for {macro iterms} $sram_pins {
  set leaves [dict create]
  foreach register [read_registers $macro] {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  if {[dict size $leaves] == 0} { error "[$macro getName] has no read register" }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_net [[block] findNet $leaf]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set net [odb::dbNet_create [block] "clk_sram_$index"]
  $net setSigType CLOCK
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set buffer [odb::dbInst_create [block] [$driver getMaster] "clkbuf_sram_$index"]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $net
    set pin [[lindex $iterms 0] getBBox]
    set box [$macro getBBox]
    set facing_south [expr {[$pin yMin] < [$box yMin] + [dbu 10]}]
    set y [expr {$facing_south ? [$box yMin] - [dbu 25] : [$box yMax] + [dbu 25]}]
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
  } else {
    set net $leaf_net
  }
  foreach iterm $iterms { $iterm connect $net }
  puts [format "%-24s clock beside %d of %d read registers (leaf %s)" [$macro getName] \
    [dict get $leaves $leaf] [llength [read_registers $macro]] $leaf]
  incr index
}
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
