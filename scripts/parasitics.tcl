# ============================================================================
# parasitics.tcl  Parasitics of a database for the own checks
# ============================================================================

# Routed wires are extracted with the kit flow's rules, once a database: the
# SPEF is read again by later sessions while its source line still names the
# same database. An unrouted database falls back to estimates, and the
# returned text says which were used.
proc load_parasitics {odb spef} {
  set routed 0
  set guided 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
    if {[llength [$net getGuides]]} { incr guided }
  }
  if {$routed} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} { set rules $::env(RCX_RULES) }
    set source "[file normalize $odb] [file size $odb] [file mtime $odb] $rules"
    set stored ""
    if {[file exists $spef.source]} {
      set handle [open $spef.source]
      set stored [string trim [read $handle]]
      close $handle
    }
    if {[file exists $spef] && $stored eq $source} {
      if {[catch {read_corner_spef $spef $::env(FLOW_CORNER)} message]} { give_up "$spef cannot be read: $message" }
      return "extracted with [file tail $rules] from the routing of $routed nets, read from $spef"
    } else {
      file delete $spef.source
      define_process_corner -ext_model_index 0 X
      if {[catch {
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_corner_spef $spef $::env(FLOW_CORNER)
      } message]} {
        give_up "extraction failed: $message"
      }
      set handle [open $spef.source w]
      puts $handle $source
      close $handle
      return "extracted with [file tail $rules] from the routing of $routed nets"
    }
  } elseif {$guided && ![catch {estimate_parasitics -global_routing}]} {
    return "ESTIMATED from global routing, the database is not routed"
  } else {
    estimate_parasitics -placement
    return "ESTIMATED from placement, the database is not routed"
  }
}
