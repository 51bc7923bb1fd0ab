# ============================================================================
# picture.tcl  ECO layout with the added cells marked
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

set added {}
set handle [open $::env(CHANGES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^added\s+(\S+)} $line -> name]} { lappend added $name }
}
close $handle
if {![llength $added]} { error "picture: no added cell in $::env(CHANGES)" }

# ---- Marks ---------------------------------------------------------------------------
set x0 {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  select -type Inst -name "^[regsub -all {[][$.\\]} $name {\\&}]\$" -highlight 0
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
puts [format "picture: %d cells marked within %.1f %.1f %.1f %.1f um" [llength $added] \
  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]

# ---- Whole block and the changed area --------------------------------------------------------
gui::set_display_controls "Nets/*" visible false
save_image -width 2000 $::env(PICTURE)
set margin 20000
save_image -width 2000 \
  -area [list [expr {($x0 - $margin) / 1000.0}] [expr {($y0 - $margin) / 1000.0}] \
              [expr {($x1 + $margin) / 1000.0}] [expr {($y1 + $margin) / 1000.0}]] \
  [file rootname $::env(PICTURE)]_area.png
