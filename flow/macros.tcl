# ----------------------------------------------------------------------------
# macros.tcl -- macro placement from the core outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Below this, rows between a macro and the core edge get no taps.
set channel_min [expr {int(14.0 * $dbu)}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc macro { block name } {
  set inst [$block findInst $name.u_macro]
  if { $inst == "NULL" } {
    utl::error FLW 921 "Macro $name.u_macro not found."
  }
  return $inst
}

proc macro_width { inst } {
  return [[$inst getMaster] getWidth]
}

proc macro_height { inst } {
  return [[$inst getMaster] getHeight]
}

# Highest origin at or below y (dbu) that puts the macro's pins on M4 tracks
proc on_pin_track { block inst y } {
  set grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set offset [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set track [expr {int(floor(double($y + $offset - $origin) / $pitch))}]
  return [expr {$origin + $track * $pitch - $offset}]
}

# Places by lower-left corner in dbu
proc place { block inst x y orientation } {
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set data_macros [list [macro $block u_data_mem0] [macro $block u_data_mem1] \
                      [macro $block u_data_mem2] [macro $block u_data_mem3]]
set tag         [macro $block u_tag_mem]
set heap0       [macro $block u_heap_mem0]
set heap1       [macro $block u_heap_mem1]
set finished    [macro $block u_finished_mem]
set trie0       [macro $block u_trie_mem0]
set trie1       [macro $block u_trie_mem1]

set data_width  [macro_width [lindex $data_macros 0]]
set data_height [macro_height [lindex $data_macros 0]]
set heap_width  [macro_width $heap0]

# ============================================================================
# Channel widths
# ============================================================================

# The north band holds C0, the pair D0/D1, C1, the pair D2/D3, C2 ending in
# the tag macro, then the control area before the heap column at the east
# edge. Each of the four gaps gets 14 um, and the width left over goes to
# them 1:2:2:1, since C1 and C2 each face two macro pin edges.
set fixed [expr {4 * $data_width + [macro_width $tag] + $heap_width + 4 * $channel_min}]
set spare [expr {($core_x1 - $core_x0) - $fixed}]
if { $spare < 0 } {
  utl::error FLW 922 "Core is [expr {-$spare / double($dbu)}] um too narrow for the north band."
}
set share [expr {($spare / 6 / $site_width) * $site_width}]
set channel0 [expr {$channel_min + $share}]
set channel1 [expr {$channel_min + 2 * $share}]
set channel2 [expr {$channel_min + 2 * $share}]

# ============================================================================
# North band: data and tag macros
# ============================================================================

# Back-to-back pairs: D0 and D2 face west, D1 and D3 face east, so that every
# pin edge opens on a channel.
set x [expr {$core_x0 + $channel0}]
foreach inst $data_macros orientation {R0 MY R0 MY} gap [list 0 0 $channel1 0] {
  set x [expr {$x + $gap}]
  place $block $inst $x [on_pin_track $block $inst [expr {$core_y1 - $data_height}]] $orientation
  set x [expr {$x + $data_width}]
}
set band_bottom [expr {$core_y1 - $data_height}]

set x [expr {$x + $channel2}]
place $block $tag $x [on_pin_track $block $tag [expr {$core_y1 - [macro_height $tag]}]] R0

# ============================================================================
# North-east column: heaps and finished set
# ============================================================================

# Stacked flush with the east edge, pins west towards the frame controller.
set top $core_y1
foreach inst [list $heap0 $heap1 $finished] {
  set y [on_pin_track $block $inst [expr {$top - [macro_height $inst]}]]
  place $block $inst [expr {$core_x1 - [macro_width $inst]}] $y R0
  set top $y
}

# ============================================================================
# Centre: trie pair
# ============================================================================

# Back to back about the core's centre line, trie 0 facing the selector in the
# south-west and trie 1 the frame controller, with a channel under the band.
set trie_width  [macro_width $trie0]
set trie_height [macro_height $trie0]
set centre_x [expr {(($core_x0 + $core_x1) / 2 / $site_width) * $site_width}]
set trie_top [expr {min(($core_y0 + $core_y1 + $trie_height) / 2, $band_bottom - $channel_min)}]
set trie_y   [on_pin_track $block $trie0 [expr {$trie_top - $trie_height}]]

place $block $trie0 [expr {$centre_x - $trie_width}] $trie_y R0
place $block $trie1 $centre_x $trie_y MY
