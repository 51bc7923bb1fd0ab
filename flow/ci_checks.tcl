# ============================================================================
# ci_checks.tcl  Flow checks run by CI after global placement
# ============================================================================

source $::env(FLOW_DIR)/lib.tcl

set stage [file rootname [file tail $::env(STAGE_ODB)]]
set mode  $::env(MODE)
set label [file tail $mode]
open_stage $stage
read_constraints $mode
set failures {}

# ---- Constraints -----------------------------------------------------------------
# rst_n and link_rst_n are asynchronous inputs bounded by set_max_delay and
# carry no input delay on purpose, so that one check of check_setup is left out.
set report $out/reports/ci_$label.check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks > $report
if {[file size $report]} {
  lappend failures "check_setup in mode $mode:\n[exec head -20 $report]"
}
report_checks -unconstrained -path_delay max -format end > $out/reports/ci_$label.unconstrained.txt

# ---- Macros ----------------------------------------------------------------------
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid at ($x, $y)"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ---- Supplies --------------------------------------------------------------------
# The grid itself, macro pins included, is checked where it is built.
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# ---- Verdict ---------------------------------------------------------------------
if {[llength $failures]} {
  foreach failure [lrange $failures 0 30] { puts "CI FAIL: $failure" }
  error "[llength $failures] flow checks failed in mode $mode"
}
puts "CI PASS: mode $mode, [llength $macros] macros, constraints and supplies clean"
