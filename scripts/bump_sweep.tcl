# ----------------------------------------------------------------------------
# bump_sweep.tcl -- drop of one rail over bump array offsets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bump_session.tcl]

set net  $::env(BUMP_NET)
set step 5.0
if { [info exists ::env(BUMP_STEP)] } {
  set step $::env(BUMP_STEP)
}
set part  0
set parts 1
if { [info exists ::env(BUMP_PART)] } {
  lassign [split $::env(BUMP_PART) /] part parts
}
if { [lsearch -exact $nets $net] < 0 } {
  utl::error FLW 939 "Unknown rail $net."
}
if { $step <= 0.0 || abs(round($pitch / $step) * $step - $pitch) > 1e-6 } {
  utl::error FLW 939 "Step $step um does not divide the $pitch um bump pitch."
}
if { $part < 0 || $part >= $parts } {
  utl::error FLW 939 "Part $part of $parts does not exist."
}
set positions [expr { int(round($pitch / $step)) }]

# ============================================================================
# Offsets of this part
# ============================================================================

# One pitch in x and y with both colourings covers every placement, because
# a shift by one pitch swaps the colours. The drop jumps where the east bump
# column or the north bump row leaves the die, so the offsets 0.1 um or less
# past those edges are evaluated on top of the grid.
set edge_x [expr { ceil(fmod($die_x1, $pitch) * 10.0 + 1e-6) / 10.0 }]
set edge_y [expr { ceil(fmod($die_y1, $pitch) * 10.0 + 1e-6) / 10.0 }]
set grid {}
for { set index 0 } { $index < $positions } { incr index } {
  lappend grid [expr { $index * $step }]
}
set columns $grid
set rows    $grid
if { $edge_x < $pitch } {
  set columns [lsort -real -unique [linsert $columns end $edge_x]]
}
if { $edge_y < $pitch } {
  set rows [lsort -real -unique [linsert $rows end $edge_y]]
}

set offsets {}
set index 0
foreach parity {0 1} {
  foreach x $columns {
    foreach y $rows {
      if { $index % $parts == $part } {
        lappend offsets [list $parity $x $y]
      }
      incr index
    }
  }
}

# ============================================================================
# Drop at each offset
# ============================================================================

# Rows go to a partial file that is renamed only when every offset is in, so
# that an interrupted part leaves no result behind.
set path    $::env(BUMP_RESULTS)
set partial $path.partial
set results [open $partial w]
puts $results [format "# database %s size %d mtime %d" $::env(BUMP_ODB) \
  [file size $::env(BUMP_ODB)] [file mtime $::env(BUMP_ODB)]]
puts $results [format "# step %.1f edges %.1f %.1f" $step $edge_x $edge_y]
puts $results [join {net parity x_um y_um bumps power_w drop_v instance terminal layer node_x_um node_y_um} "\t"]
foreach offset $offsets {
  lassign $offset parity x y
  lassign [rail_drop $net $x $y $parity] count power worst
  lassign $worst drop instance terminal layer node_x node_y
  puts $results [join [list $net $parity [format %.1f $x] [format %.1f $y] $count $power \
    [format %.6f $drop] $instance $terminal $layer $node_x $node_y] "\t"]
  flush $results
  utl::info FLW 940 [format "%s offset (%.1f, %.1f) parity %d: %d bumps, worst %.2f mV at %s/%s (%s, %s)" \
    $net $x $y $parity $count [expr { 1000.0 * $drop }] $instance $terminal $node_x $node_y]
}
close $results
file rename -force $partial $path
