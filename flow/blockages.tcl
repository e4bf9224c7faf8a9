# ----------------------------------------------------------------------------
# blockages.tcl -- M7 bus bands and channel placement blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc macro_box { block name } {
  set inst [$block findInst $name.u_macro]
  if { $inst == "NULL" || ![$inst isPlaced] } {
    utl::error FLW 931 "Macro $name.u_macro is not placed."
  }
  return [$inst getBBox]
}

set data0 [macro_box $block u_data_mem0]
set data1 [macro_box $block u_data_mem1]
set data2 [macro_box $block u_data_mem2]
set data3 [macro_box $block u_data_mem3]
set tag   [macro_box $block u_tag_mem]

# ============================================================================
# M7 bands
# ============================================================================

# A third of the M7 tracks is kept for the chip's north-south buses, as three
# full-height bands: over each back-to-back pair of data macros, and at the
# east edge past the tag macro. None touches channels C0 to C2.
set layer  [$tech findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set band_tracks [expr {int(ceil([llength $tracks] / 9.0)) + 1}]

proc nearest_track { tracks x } {
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  return [expr {int(round(double($x - $origin) / $pitch))}]
}

set last_core_track [expr {[nearest_track $tracks [$core xMax]] - 1}]
set band_firsts [list \
  [expr {[nearest_track $tracks [$data0 xMax]] - $band_tracks / 2}] \
  [expr {[nearest_track $tracks [$data2 xMax]] - $band_tracks / 2}] \
  [expr {$last_core_track - $band_tracks + 1}]]
set band_limits [list \
  [list [$data0 xMin] [$data1 xMax]] \
  [list [$data2 xMin] [$data3 xMax]] \
  [list [$tag xMax] [$core xMax]]]

foreach first $band_firsts limits $band_limits {
  set x0 [expr {[lindex $tracks $first] - $pitch / 2}]
  set x1 [expr {[lindex $tracks [expr {$first + $band_tracks - 1}]] + $pitch / 2}]
  lassign $limits low high
  if { $x0 < $low || $x1 > $high } {
    utl::error FLW 932 "M7 band [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um leaves its place."
  }
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  utl::info FLW 933 [format "M7 band %.3f to %.3f um, %d tracks" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $band_tracks]
}
utl::info FLW 934 "M7 bands hold [expr {3 * $band_tracks}] of [llength $tracks] tracks."

# ============================================================================
# Channel blockages
# ============================================================================

# Channels C0 to C2 hold the read registers, but left to itself the placer
# packs them full and global routing overflows at their mouths. A partial
# blockage caps their density. It is made soft, because the detailed placer
# treats a hard one as full and fails on the cells inside (DPL-0036).
set channel_density 50
set band_bottom [$data0 yMin]

# create_blockage drops -soft when -max_density is given, so odb makes them.
foreach {left right} [list [$core xMin] [$data0 xMin] [$data1 xMax] [$data2 xMin] [$data3 xMax] [$tag xMin]] {
  set blockage [odb::dbBlockage_create $block $left $band_bottom $right [$core yMax]]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
}
