# ============================================================================
# derate.tcl  Long-life timing derates by corner
# ============================================================================

# ---- Corner --------------------------------------------------------------------
# Sign-off names the corner in SIGNOFF_ROLE and SIGNOFF_CORNER, and the flow
# in FLOW_CORNER. A session with none of them stops here, because a silent
# default would time the slow corner without its end-of-life factor.
set derate_corner ""
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
  if {$derate_corner eq "" && [info exists ::$name]} { set derate_corner [set ::$name] }
  if {$derate_corner eq "" && [info exists ::env($name)]} { set derate_corner $::env($name) }
}
if {$derate_corner eq "" && [info exists ::env(FLOW_CORNER)]} {
  set derate_corner $::env(FLOW_CORNER)
}
if {![string match slow* $derate_corner] && ![string match typ* $derate_corner] &&
    ![string match fast* $derate_corner]} {
  error "derate.tcl: corner '$derate_corner' is not a slow, typical or fast one"
}

# ---- Derates -------------------------------------------------------------------
# Late cell delays at the slow corner carry the 6% end-of-life factor on top
# of the 5% OCV (1.05 x 1.06). Hold is judged on fresh parts.
if {[string match slow* $derate_corner]} {
  set late_cell 1.113
} else {
  set late_cell 1.05
}
set_timing_derate -late  -cell_delay $late_cell
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
