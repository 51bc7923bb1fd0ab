# ============================================================================
# tree.tcl  Recovery step 1b, clock-tree leaves resized in place
# ============================================================================

source [file dirname [info script]]/eco2_lib.tcl
source [file dirname [info script]]/tree_lib.tcl
source [file dirname [info script]]/tree_wires.tcl

# The functional session picks a master for every leaf and SRAM clock
# buffer and for the dummy loads that are buffers. The shift session
# starts again from the shared ties, applies those picks, cuts back what
# shift timing refuses, connects the moved input pins to their trunks and
# writes the step's database.
set mode $::env(MODE)
read_start_state $out/eco2_start.tcl
open_timing $out/eco2_1_ties.odb $mode $::env(BASE_SPEF)
report_step "eco2_1_tree $mode, before" $out/reports/eco2_timing.txt
set start_references [reference_pins]
set start_ports [port_ends]

# ---- Limits -----------------------------------------------------------------------------
set slow_transition    0.300
set typical_transition 0.120
set delay_agreement    0.010
set smaller_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set start_buffer       sg13g2_buf_16
set load_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ---- Groups of siblings -----------------------------------------------------------------------
# Leaves and SRAM clock buffers are the candidates. Trunk and split
# buffers drive trunks, whose wires stay, and the root buffers and clock
# gates stay too. Siblings share an input net, and each SRAM clock buffer
# is a sibling of the leaf of its read registers.
set levels [tree_levels]
set pair_of [dict create]
foreach {sram leaf} [sram_pairs $levels] {
  dict set pair_of $sram $leaf
  dict set pair_of $leaf $sram
}
set groups [dict create]
dict for {name level} $levels {
  if {$level ni {leaf sram}} continue
  set inst [[block] findInst $name]
  if {[[$inst getMaster] getName] ne $start_buffer} continue
  dict lappend groups [[[$inst findITerm A] getNet] getName] $name
}
dict for {sram leaf} $pair_of {
  if {[dict get $levels $sram] ne "sram"} continue
  set net_sram [[[[block] findInst $sram] findITerm A] getNet]
  set net_leaf [[[[block] findInst $leaf] findITerm A] getNet]
  if {$net_sram ne $net_leaf} { error "tree: $sram and $leaf do not share an input net" }
}
puts "tree: [dict size $groups] sibling groups, [llength [concat {*}[dict values $groups]]] candidates"

# Dummy loads
# The tree builder's dummy loads drive nothing, and those that are
# buffers draw nearly a leaf's internal power (a sg13g2_buf_16 load about
# 8 uW on the workload, run r49). A smaller load speeds up only its
# driver, so each load is judged by its driver's delay change against the
# driver's siblings. Loads are grouped by the driver's input net.
set load_start [dict create]
set load_groups [dict create]
dict for {name level} $levels {
  if {$level ne "load"} continue
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ni $load_buffers || $master eq [lindex $load_buffers 0]} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} continue
  dict set load_start $name $master
  dict lappend load_groups [[[$driver findITerm A] getNet] getName] $name
}
puts "tree: [dict size $load_groups] driver groups, [dict size $load_start] dummy loads that are buffers"

# ---- Timer queries ----------------------------------------------------------------------------
proc arc_delays {name} {
  set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
  return [list [sta::edge_property $edges delay_max_rise] [sta::edge_property $edges delay_min_rise]]
}

proc scene_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::Vertex_slew_scenes_string $vertex rise [sta::find_scene $scene] max 0 4]
}

# Sink pins of a clock net that a resize slows, with their kind.
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [sta_pin $iterm]
  }
  return $pins
}

proc transitions_fit {name} {
  set inst [[block] findInst $name]
  set output [[$inst findITerm X] getNet]
  if {[get_property [sta_pin [$inst findITerm X]] slew_max] > $::slow_transition} { return 0 }
  foreach pin [sink_pins $output] {
    if {[get_property $pin slew_max] > $::slow_transition} { return 0 }
    if {[scene_slew $pin typical] > $::typical_transition} { return 0 }
  }
  return 1
}

# Registers and macros below a sibling group, through its leaves and
# through any trunk buffer on the same net. Their data pins judge the
# capture side, their outputs the launch side.
proc group_sinks {net} {
  set sinks [dict create]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
        dict set sinks [$inst getName] $inst
        continue
      }
      set output [tree_output $inst]
      if {$output ne ""} { lappend queue $output }
    }
  }
  return [dict values $sinks]
}

proc sink_timing_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set mterm [[$iterm getMTerm] getName]
      if {$mterm in {CLK A_CLK B_CLK}} continue
      set pin [sta_pin $iterm]
      if {$pin ne "" && $pin ne "NULL"} { lappend pins [list $pin $inst] }
    }
  }
  return $pins
}

proc slacks_of {pins} {
  set slacks {}
  foreach entry $pins { lappend slacks [pin_slacks [lindex $entry 0]] }
  return $slacks
}

# A pin under a gate may not lose slack, and a pin over it may not fall
# under it. Gives the cells whose pins break the rule.
proc gate_misses {pins before} {
  set misses {}
  foreach entry $pins old $before new [slacks_of $pins] {
    foreach old_slack $old new_slack $new gate [list $::setup_gate $::hold_gate] {
      if {$old_slack < $gate ? $new_slack < $old_slack - 0.0005 : $new_slack < $gate} {
        lappend misses [lindex $entry 1]
        break
      }
    }
  }
  return $misses
}

# ---- Masters of one group -----------------------------------------------------------------------
proc set_master {name master} {
  set inst [[block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
}

proc next_larger {master} {
  set order [list {*}$::smaller_buffers $::start_buffer]
  return [lindex $order [expr {min([lsearch $order $master] + 1, [llength $order] - 1)}]]
}

# Delay change of every tree cell on the net against its start, at the
# slow corner (late) and the fast corner (early). A register on the net
# itself changes by nothing of its own.
proc delay_spread {net start_delays} {
  set late {}
  set early {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $start_delays $name]} {
      lassign [dict get $start_delays $name] slow fast
      lassign [arc_delays $name] now_slow now_fast
      lappend late [expr {$now_slow - $slow}]
      lappend early [expr {$now_fast - $fast}]
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend late 0.0
      lappend early 0.0
    }
  }
  if {![llength $late]} { return {0 0 {}} }
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  return [list $late_spread $early_spread $late]
}

proc tree_cells_on {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_output $inst] ne "" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The member with the largest late change moves one master up, until the
# siblings agree. Gives 0 when every member is back at its start.
proc agree {net members picks start_delays} {
  upvar $picks chosen
  while 1 {
    lassign [delay_spread $net $start_delays] late_spread early_spread
    if {$late_spread <= $::delay_agreement && $early_spread <= $::delay_agreement} { return 1 }
    set worst ""
    set worst_change -1e9
    foreach name $members {
      if {[dict get $chosen $name] eq $::start_buffer} continue
      lassign [dict get $start_delays $name] slow
      set change [expr {[lindex [arc_delays $name] 0] - $slow}]
      if {$change > $worst_change} { set worst $name; set worst_change $change }
    }
    if {$worst eq ""} { return 0 }
    dict set chosen $worst [next_larger [dict get $chosen $worst]]
    set_master $worst [dict get $chosen $worst]
  }
}

# A new trunk shape may cross only the output nets that the route step
# routes again, those of the group's resized members.
proc planned {name ignore} {
  set inst [[block] findInst $name]
  if {[[$inst getMaster] getName] eq $::start_buffer} { return 1 }
  return [expr {[trunk_pin_plan $inst $::start_buffer $ignore] ne ""}]
}

proc output_nets {names} {
  set nets {}
  foreach name $names { lappend nets [[[[[block] findInst $name] findITerm X] getNet] getName] }
  return $nets
}

proc resized_of {chosen} {
  set names {}
  dict for {name master} $chosen { if {$master ne $::start_buffer} { lappend names $name } }
  return $names
}

proc restore_group {members} {
  foreach name $members { set_master $name $::start_buffer }
}

# ---- Picks --------------------------------------------------------------------------------------
# The functional session takes for each member the smallest buffer that
# keeps its transitions and load, then lets the siblings agree and the
# gates hold. The shift session starts from those picks.
set picks [dict create]
if {$mode ne "func"} {
  set ::eco2_tree {}
  source $out/reports/eco2_tree.tcl
  foreach entry $::eco2_tree {
    if {[lindex $entry 3] ne "load"} { dict set picks [lindex $entry 0] [lindex $entry 2] }
  }
}
# Every group's start delays and pin slacks are read before the first
# change, so that each group is judged against the level's start.
set cap_violations [sta::max_capacitance_violation_count]
set group_delays [dict create]
set group_pins [dict create]
set group_slacks [dict create]
foreach net_name [lsort [dict keys $groups]] {
  set net [[block] findNet $net_name]
  set start_delays [dict create]
  foreach name [tree_cells_on $net] { dict set start_delays $name [arc_delays $name] }
  dict set group_delays $net_name $start_delays
  set pins [sink_timing_pins [group_sinks $net]]
  dict set group_pins $net_name $pins
  dict set group_slacks $net_name [slacks_of $pins]
}
set load_delays [dict create]
set load_pins [dict create]
set load_slacks [dict create]
foreach net_name [lsort [dict keys $load_groups]] {
  set net [[block] findNet $net_name]
  set start_delays [dict create]
  foreach name [tree_cells_on $net] { dict set start_delays $name [arc_delays $name] }
  dict set load_delays $net_name $start_delays
  set pins [sink_timing_pins [group_sinks $net]]
  dict set load_pins $net_name $pins
  dict set load_slacks $net_name [slacks_of $pins]
}
set start_ends [gate_ends]
set handle [open $out/reports/eco2_tree_start_$mode.tcl w]
puts $handle "# Generated by eco/eco2/tree.tcl: endpoints under the bounds before the level, $mode mode"
puts $handle [list set ::tree_start_ends $start_ends]
close $handle

set started [clock seconds]
set done 0
foreach net_name [lsort [dict keys $groups]] {
  set members [lsort [dict get $groups $net_name]]
  set net [[block] findNet $net_name]
  set start_delays [dict get $group_delays $net_name]
  set pins [dict get $group_pins $net_name]
  set before [dict get $group_slacks $net_name]

  set chosen [dict create]
  set group_outputs [output_nets $members]
  foreach name $members {
    if {$mode eq "func"} {
      set taken $start_buffer
      foreach master $smaller_buffers {
        set_master $name $master
        if {[transitions_fit $name] && [planned $name $group_outputs]} {
          set taken $master
          break
        }
      }
    } else {
      set taken [expr {[dict exists $picks $name] ? [dict get $picks $name] : $start_buffer}]
    }
    set_master $name $taken
    dict set chosen $name $taken
  }

  # Siblings agree, then the gates cut back the members that clock a
  # missing pin, or the latest member when the pin lies elsewhere. In the
  # functional session each resized member's trunk plan is checked again
  # against the output nets of the group's final resized members, which
  # alone are routed again, and a member whose plan fails moves up.
  set settled 0
  for {set pass 0} {$pass < 6 && !$settled} {incr pass} {
    set kept [agree $net $members chosen $start_delays]
    for {set round 0} {$kept && $round < 12} {incr round} {
      set misses [gate_misses $pins $before]
      if {![llength $misses]} break
      set moved 0
      foreach owner [lsort -unique $misses] {
        set clock_nets {}
        foreach pin {CLK A_CLK B_CLK} {
          set iterm [$owner findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend clock_nets [$iterm getNet] }
        }
        foreach iterm [concat {*}[lmap clock_net $clock_nets { $clock_net getITerms }]] {
          if {![$iterm isOutputSignal]} continue
          set driver [[$iterm getInst] getName]
          if {[dict exists $chosen $driver] && [dict get $chosen $driver] ne $start_buffer} {
            dict set chosen $driver [next_larger [dict get $chosen $driver]]
            set_master $driver [dict get $chosen $driver]
            set moved 1
          }
        }
      }
      if {!$moved} {
        set resized {}
        foreach name $members { if {[dict get $chosen $name] ne $start_buffer} { lappend resized $name } }
        if {![llength $resized]} break
        foreach name $resized {
          dict set chosen $name [next_larger [dict get $chosen $name]]
          set_master $name [dict get $chosen $name]
        }
      }
      set kept [agree $net $members chosen $start_delays]
    }
    set settled 1
    if {$kept && $mode eq "func"} {
      set ignore [output_nets [resized_of $chosen]]
      foreach name [resized_of $chosen] {
        if {[planned $name $ignore]} continue
        dict set chosen $name [next_larger [dict get $chosen $name]]
        set_master $name [dict get $chosen $name]
        set settled 0
      }
    }
  }
  if {!$settled || !$kept || [llength [gate_misses $pins $before]]} {
    restore_group $members
    foreach name $members { dict set chosen $name $start_buffer }
  }
  dict for {name master} $chosen { dict set picks $name $master }
  incr done
  if {$done % 50 == 0} {
    puts "tree: $done of [dict size $groups] groups, [expr {[clock seconds] - $started}] s"
  }
}

# ---- Load limits -------------------------------------------------------------------------------
# The timer's load check reads the whole design, so it runs once for the
# level. A member over its load limit moves a master up with its group.
for {set round 0} {[sta::max_capacitance_violation_count] > $cap_violations && $round < 4} {incr round} {
  set file $out/reports/eco2_tree_caps.txt
  report_check_types -max_capacitance -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set bumped 0
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $text] {
    set name [file dirname [string map {\\ {}} $pin]]
    if {![dict exists $picks $name] || [dict get $picks $name] eq $start_buffer} continue
    dict set picks $name [next_larger [dict get $picks $name]]
    set_master $name [dict get $picks $name]
    incr bumped
  }
  puts "tree: $bumped members over their load limit moved up"
  if {!$bumped} { error "tree: load violations that no member explains, see $file" }
}

# ---- Moved input pins on their trunks -------------------------------------------------------------
# In the shift session each resized cell's input pin is joined to its
# trunk. A member with no free ruled track from the trunk to its new pin
# takes the next larger master, and the siblings then agree again, until
# every member has a plan. The plans are drawn one by one. Where a drawn
# connection blocks a sibling's plan or breaks the antenna ratio, the
# trunk goes back to its start wire and the member moves up.
proc restore_wire {net paths} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  encode_paths $encoder $paths {}
  $encoder end
  $encoder -delete
}

set group_paths [dict create]
if {$mode ne "func"} {
  set joined 0
  set refused [dict create]
  foreach net_name [lsort [dict keys $groups]] {
    set members [lsort [dict get $groups $net_name]]
    set net [[block] findNet $net_name]
    set start_delays [dict get $group_delays $net_name]
    set chosen [dict create]
    foreach name $members { dict set chosen $name [dict get $picks $name] }
    if {[lsearch -not -exact [dict values $chosen] $start_buffer] < 0} continue
    set start_paths [wire_paths [wire_steps [$net getWire]]]
    dict set group_paths $net_name $start_paths
    set drawn 0
    for {set round 0} {$round < 8} {incr round} {
      foreach name $members {
        while {![planned $name [output_nets [resized_of $chosen]]]} {
          dict incr refused "plan: $::trunk_reason"
          dict set chosen $name [next_larger [dict get $chosen $name]]
          set_master $name [dict get $chosen $name]
        }
      }
      if {![agree $net $members chosen $start_delays]} break

      # The connectivity check of each drawing sees a resized sibling not
      # yet drawn as an open pin, so the members are drawn one at a time
      # from their start masters.
      foreach name $members { set_master $name $start_buffer }
      set ignore [output_nets [resized_of $chosen]]
      set drawn 1
      foreach name $members {
        if {[dict get $chosen $name] eq $start_buffer} continue
        set_master $name [dict get $chosen $name]
        set inst [[block] findInst $name]
        set reason ""
        if {![trunk_pin_reconnect $inst $start_buffer $ignore]} {
          set reason "draw: $::trunk_reason"
        } elseif {![input_antenna_ok $inst $::env(ANTENNA_MARGIN)]} {
          set reason "antenna: $::antenna_worst"
        }
        if {$reason ne ""} {
          dict incr refused $reason
          restore_wire $net $start_paths
          dict set chosen $name [next_larger [dict get $chosen $name]]
          set drawn 0
          break
        }
      }
      foreach name $members { set_master $name [dict get $chosen $name] }
      if {$drawn} break
    }
    if {!$drawn} {
      restore_wire $net $start_paths
      restore_group $members
      foreach name $members { dict set chosen $name $start_buffer }
    }
    if {![wire_connected $net]} { error "tree: trunk $net_name left open" }
    foreach name $members {
      dict set picks $name [dict get $chosen $name]
      if {[dict get $chosen $name] ne $start_buffer} { incr joined }
    }
  }
  puts "tree: $joined input pins joined to their trunks"
  dict for {reason count} $refused { puts [format "tree: refused %5d  %s" $count $reason] }
}

# ---- Dummy loads ---------------------------------------------------------------------------------
# After the leaves, each dummy load that is a buffer takes the smallest
# smaller buffer that keeps its driver's delay change within 10 ps of the
# changes of the driver's siblings, at the slow and the fast corner, and
# the gates of the driver's sinks. A load on a leaf net is routed again
# by the route step. A load on a trunk needs a trunk plan, as a leaf
# does, and in the shift session the plan is drawn and the antenna ratio
# of the drawn net checked; a load whose drawing fails keeps its master.
proc load_driver {name} {
  foreach iterm [[[[[block] findInst $name] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc load_on_trunk {name} {
  set net [[[[block] findInst $name] findITerm A] getNet]
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
}

proc load_larger {name master} {
  set start [dict get $::load_start $name]
  set at [lsearch $::load_buffers $master]
  return [lindex $::load_buffers [expr {min($at + 1, [lsearch $::load_buffers $start])}]]
}

# Output nets of the resized leaf and SRAM clock buffers and input nets of
# the resized loads off trunks: the route step routes all of them again,
# so a load's trunk plan may cross them.
proc rerouted_nets {} {
  set nets {}
  dict for {name master} $::picks {
    if {$master eq $::start_buffer} continue
    set net [[[[block] findInst $name] findITerm X] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  dict for {name master} $::load_picks {
    if {$master eq [dict get $::load_start $name] || [load_on_trunk $name]} continue
    lappend nets [[[[[block] findInst $name] findITerm A] getNet] getName]
  }
  return $nets
}

proc load_planned {name} {
  if {![load_on_trunk $name]} { return 1 }
  set inst [[block] findInst $name]
  if {[[$inst getMaster] getName] eq [dict get $::load_start $name]} { return 1 }
  return [expr {[trunk_pin_plan $inst [dict get $::load_start $name] [rerouted_nets]] ne ""}]
}

# The load whose driver has moved earliest takes the next larger master,
# until the drivers on the net agree. Gives 0 when every load is back at
# its start.
proc agree_loads {net members chosen_name start_delays} {
  upvar $chosen_name chosen
  while 1 {
    lassign [delay_spread $net $start_delays] late_spread early_spread
    if {$late_spread <= $::delay_agreement && $early_spread <= $::delay_agreement} { return 1 }
    set earliest ""
    set earliest_change 1e9
    foreach name $members {
      if {[dict get $chosen $name] eq [dict get $::load_start $name]} continue
      set driver [load_driver $name]
      if {![dict exists $start_delays $driver]} continue
      lassign [dict get $start_delays $driver] slow
      set change [expr {[lindex [arc_delays $driver] 0] - $slow}]
      if {$change < $earliest_change} { set earliest $name; set earliest_change $change }
    }
    if {$earliest eq ""} { return 0 }
    dict set chosen $earliest [load_larger $earliest [dict get $chosen $earliest]]
    set_master $earliest [dict get $chosen $earliest]
  }
}

proc restore_loads {members} {
  foreach name $members { set_master $name [dict get $::load_start $name] }
}

set load_picks [dict create]
if {$mode ne "func"} {
  foreach entry $::eco2_tree {
    if {[lindex $entry 3] eq "load"} { dict set load_picks [lindex $entry 0] [lindex $entry 2] }
  }
}
dict for {name start} $load_start {
  if {![dict exists $load_picks $name]} { dict set load_picks $name $start }
}

# Groups whose loads hang on leaf nets go first, so that the trunk plans
# of the others may cross the leaf nets that are routed again.
set load_order {}
foreach pass {0 1} {
  foreach net_name [lsort [dict keys $load_groups]] {
    set on_trunk 0
    foreach name [dict get $load_groups $net_name] { if {[load_on_trunk $name]} { set on_trunk 1 } }
    if {$on_trunk == $pass} { lappend load_order $net_name }
  }
}
set load_refused [dict create]
foreach net_name $load_order {
  set members [lsort [dict get $load_groups $net_name]]
  set net [[block] findNet $net_name]
  set start_delays [dict get $load_delays $net_name]
  set pins [dict get $load_pins $net_name]
  set before [dict get $load_slacks $net_name]

  set chosen [dict create]
  foreach name $members {
    set start [dict get $load_start $name]
    if {$mode eq "func"} {
      set taken $start
      foreach master [lrange $load_buffers 0 [lsearch $load_buffers $start]-1] {
        set_master $name $master
        if {[load_planned $name]} {
          set taken $master
          break
        }
        dict incr load_refused "plan: $::trunk_reason"
      }
    } else {
      set taken [dict get $load_picks $name]
    }
    set_master $name $taken
    dict set chosen $name $taken
  }

  set kept [agree_loads $net $members chosen $start_delays]
  for {set round 0} {$kept && $round < 8} {incr round} {
    if {![llength [gate_misses $pins $before]]} break
    set moved 0
    foreach name $members {
      if {[dict get $chosen $name] eq [dict get $load_start $name]} continue
      dict set chosen $name [load_larger $name [dict get $chosen $name]]
      set_master $name [dict get $chosen $name]
      set moved 1
    }
    if {!$moved} break
    set kept [agree_loads $net $members chosen $start_delays]
  }

  # Loads on trunks are drawn one at a time from their start masters, as
  # the leaves are, against the trunk as the leaves left it.
  if {$kept && $mode ne "func"} {
    set drawn_nets [dict create]
    set on_trunk {}
    foreach name $members {
      if {[dict get $chosen $name] ne [dict get $load_start $name] && [load_on_trunk $name]} { lappend on_trunk $name }
    }
    foreach name $on_trunk { set_master $name [dict get $load_start $name] }
    foreach name $on_trunk {
      set inst [[block] findInst $name]
      set input [[$inst findITerm A] getNet]
      set paths [wire_paths [wire_steps [$input getWire]]]
      set_master $name [dict get $chosen $name]
      set reason ""
      if {![trunk_pin_reconnect $inst [dict get $load_start $name] [rerouted_nets]]} {
        set reason "draw: $::trunk_reason"
      } elseif {![input_antenna_ok $inst $::env(ANTENNA_MARGIN)]} {
        set reason "antenna: $::antenna_worst"
        restore_wire $input $paths
      }
      if {$reason ne ""} {
        dict incr load_refused $reason
        set_master $name [dict get $load_start $name]
        dict set chosen $name [dict get $load_start $name]
        continue
      }
      if {![dict exists $drawn_nets [$input getName]]} { dict set drawn_nets [$input getName] $paths }
    }
    lassign [delay_spread $net $start_delays] late_spread early_spread
    if {$late_spread > $delay_agreement || $early_spread > $delay_agreement || [llength [gate_misses $pins $before]]} {
      dict for {input_name paths} $drawn_nets { restore_wire [[block] findNet $input_name] $paths }
      set kept 0
    }
  }
  if {!$kept || [llength [gate_misses $pins $before]]} {
    restore_loads $members
    foreach name $members { dict set chosen $name [dict get $load_start $name] }
  }
  foreach name $members {
    if {$mode ne "func" && [load_on_trunk $name] && ![wire_connected [[[[block] findInst $name] findITerm A] getNet]]} {
      error "tree: trunk of $name left open"
    }
    dict set load_picks $name [dict get $chosen $name]
  }
}
set resized_loads 0
dict for {name master} $load_picks { if {$master ne [dict get $load_start $name]} { incr resized_loads } }
puts "tree: $mode, $resized_loads of [dict size $load_start] dummy loads resized"
dict for {reason count} $load_refused { puts [format "tree: loads refused %5d  %s" $count $reason] }

# ---- Port budgets against the gates ----------------------------------------------------------------
# A fresh session reads the SDC again and picks each clock's reference
# register on the new arrivals. Registers lie about 20 to the picosecond
# around the mean, so any change of the clk tree picks another register,
# and its early and late arrivals can lie 0.07 to 0.10 ns from the old
# one's (run r51). The move is read here and the port paths judged with
# it, and the result is reported. Nothing is cut back for it: taking
# groups back one at a time, by the largest or by the least move of the
# mean, left the pick where it was after 40 groups (run r51).
set reference_log {}
set moves [reference_moves $start_references]
set port_result [expr {[dict size $moves] ? [port_misses $start_ports $moves] : {}}]
lappend reference_log [list 0 $moves [llength $port_result]]
puts "tree: $mode, [dict size $moves] clocks would take another reference register, [llength $port_result] port paths then against the gates"
set handle [open $out/reports/eco2_tree_references_$mode.txt w]
puts $handle "# Generated by eco/eco2/tree.tcl: reference registers of the port budgets, $mode mode"
dict for {clock pin} $start_references { puts $handle "start $clock [get_full_name $pin]" }
foreach entry $reference_log {
  lassign $entry round moves count
  dict for {clock move} $moves {
    lassign $move pin early late
    puts $handle [format "round %d %s moves to %s, early %s, late %s, %d port paths against the gates" $round $clock \
      [get_full_name $pin] [dict map {corner value} $early { format %.4f $value }] \
      [dict map {corner value} $late { format %.4f $value }] $count]
  }
}
foreach miss $port_result { puts $handle "port $miss" }
close $handle

# ---- Level against its gates ---------------------------------------------------------------------
set level_result [level_misses $start_ends [gate_ends]]
set handle [open $out/reports/eco2_tree_$mode.misses.txt w]
puts $handle "# Endpoints against the level's gates in $mode mode: corner, check, endpoint, start and new slack"
foreach miss $level_result { puts $handle $miss }
close $handle
puts "tree: $mode, [llength $level_result] endpoints against the gates after the level"

# ---- Record ---------------------------------------------------------------------------------------
set handle [open $out/reports/eco2_tree.tcl w]
puts $handle "# Generated by eco/eco2/tree.tcl: the resized tree cells, with level, start and new master, and input net"
set count [dict create]
foreach name [lsort [dict keys $picks]] {
  set master [dict get $picks $name]
  if {$master eq $start_buffer} continue
  set level [dict get $levels $name]
  dict incr count "$level $master"
  set net [[[[block] findInst $name] findITerm A] getNet]
  puts $handle [list lappend ::eco2_tree [list $name $start_buffer $master $level [$net getName]]]
}
foreach name [lsort [dict keys $load_picks]] {
  set master [dict get $load_picks $name]
  set start [dict get $load_start $name]
  if {$master eq $start} continue
  dict incr count "load $start to $master"
  set net [[[[block] findInst $name] findITerm A] getNet]
  puts $handle [list lappend ::eco2_tree [list $name $start $master load [$net getName]]]
}
close $handle
dict for {key value} $count { puts "tree: $mode, $key: $value" }

# Each group's delay changes against its start, for the run record
set handle [open $out/reports/eco2_tree_$mode.txt w]
puts $handle "# Generated by eco/eco2/tree.tcl: tree cells resized in $mode mode"
foreach key [lsort [dict keys $count]] { puts $handle [format "%-24s %5d" $key [dict get $count $key]] }
puts $handle [format "%-40s %7s %7s %9s %9s %9s" group members resized late_ps early_ps max_late]
foreach net_name [lsort [dict keys $groups]] {
  set members [dict get $groups $net_name]
  set resized 0
  foreach name $members { if {[dict get $picks $name] ne $start_buffer} { incr resized } }
  lassign [delay_spread [[block] findNet $net_name] [dict get $group_delays $net_name]] late_spread early_spread late
  puts $handle [format "%-40s %7d %7d %9.1f %9.1f %9.1f" $net_name [llength $members] $resized \
    [expr {1000 * $late_spread}] [expr {1000 * $early_spread}] [expr {1000 * [tcl::mathfunc::max 0 {*}$late]}]]
}
puts $handle [format "%-40s %7s %7s %9s %9s %9s" driver_net loads resized late_ps early_ps min_late]
foreach net_name [lsort [dict keys $load_groups]] {
  set members [dict get $load_groups $net_name]
  set resized 0
  foreach name $members { if {[dict get $load_picks $name] ne [dict get $load_start $name]} { incr resized } }
  lassign [delay_spread [[block] findNet $net_name] [dict get $load_delays $net_name]] late_spread early_spread late
  puts $handle [format "%-40s %7d %7d %9.1f %9.1f %9.1f" $net_name [llength $members] $resized \
    [expr {1000 * $late_spread}] [expr {1000 * $early_spread}] [expr {1000 * [tcl::mathfunc::min 0 {*}$late]}]]
}
close $handle

report_step "eco2_1_tree $mode, after" $out/reports/eco2_timing.txt
save_stage [expr {$mode eq "func" ? "eco2_1_tree_func" : "eco2_1_tree"}]
