# ============================================================================
# cts.tcl  Clock trees of clk, link_clk and sc_clk
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/clock_detours.tcl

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
# ---- Clock gate outputs -------------------------------------------------------------------
# The tree builder can place the first buffer behind a clock gate far from
# it (185 um for the evolution gate in run r25), and the gate's weak output
# then drives that wire with a 0.68 ns transition. The buffer is moved
# beside its gate, so that the strong buffer drives the long wire instead.
foreach inst [[block] getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} continue
  set first [lindex $loads 0]
  if {![regexp {^sg13g2_buf_} [[$first getMaster] getName]]} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$first getLocation] buffer_x buffer_y
  set distance [microns [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]
  if {$distance < 20} continue
  $first setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
  puts [format "%-28s first buffer %s moved %.1f um to its gate" \
    [$inst getName] [$first getName] $distance]
}

# ---- Fanout of the trees ------------------------------------------------------------------
# The pass-through stages pack 128 registers into a narrow region, where
# the tree builder drove 32 leaf buffers from one root buffer (run r25).
# The Liberty fanout limit of 8 holds for clock buffers too, so each such
# net is split into groups of at most 8 loads by position, each group
# behind a buffer of its own at the group's centre.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [clock_nets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set rows {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [list $iterm $x $y]
  }
  set groups [expr {int(ceil([llength $loads] / double($::env(CTS_CLUSTER_SIZE))))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set rows [lsort -integer -index 2 $rows]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $rows [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set name "[$net getName]_split_$group"
    set branch [odb::dbNet_create [block] $name]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create [block] $split_master "clkbuf_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "%-40s %d loads split over %d buffers" [$net getName] [llength $loads] $groups]
  incr split
}
puts "clock nets split for fanout: $split"

# ---- Leaves that span the die -----------------------------------------------------------------
# The link_clk register tree has four sinks: the pass-through valid bits at
# the west and east edges and the reset synchronizer near the middle of the
# south edge. The tree builder paired an edge register with a middle one on
# each leaf, so one leaf buffer drove 1.2 mm of wire into a register clock
# pin (run r29, 263 ps of clock transition at raw_out_valid at the typical
# corner). A leaf whose farthest register lies more than FAR_LEAF um from
# its driver is made a trunk: every register on it gets a buffer of its own
# beside it, so its registers keep one depth, and the long wire takes the
# trunk rule and drives buffer inputs only. In run r29 only the two
# link_clk leaves were past 150 um; the farthest clk, fit_clk, find_clk or
# sc_clk register was 133 um from its leaf buffer.
set far_leaf 300
set leaf_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set far_buffers 0
foreach net [clock_nets] {
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![llength $registers]} continue
  lassign [$driver getLocation] driver_x driver_y
  set farthest 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance > $farthest} { set farthest $distance }
  }
  if {$farthest <= $far_leaf} continue
  set index 0
  foreach iterm $registers {
    set name "[$net getName]_far_$index"
    set leaf [odb::dbNet_create [block] $name]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create [block] $leaf_master "clkbuf_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr index
    incr far_buffers
  }
  puts [format "%-40s farthest register %.0f um: %d registers given a buffer" \
    [$net getName] $farthest [llength $registers]]
}
puts "registers on far leaves given a buffer: $far_buffers"

# ---- Registers on trunk nets ----------------------------------------------------------------
# The tree builder leaves a few registers on a net that otherwise drives
# leaf buffers, up to 380 um from its driver (run r25, 159 ps of clock
# transition at the typical corner). Each gets a buffer of its own beside
# it, which puts it at the depth of the registers on the leaves around it.
set leaf_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set moved 0
foreach net [clock_nets] {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    # A dummy load of the tree builder (clkload*) drives nothing and does
    # not count.
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} { incr buffers }
    }
    if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set name "[$net getName]_register_$moved"
    set leaf [odb::dbNet_create [block] $name]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create [block] $leaf_master "clkbuf_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "registers on trunk nets given a buffer: $moved"

# ---- Detours around the macros ----------------------------------------------------------
route_clocks_around_macros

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
