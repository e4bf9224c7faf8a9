# ----------------------------------------------------------------------------
# check_floorplan.tcl -- floorplan targets on the placed database
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS  $item  $detail"
  } else {
    incr failed
    puts "FAIL  $item  $detail"
  }
}

proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach name {CHECK_PLACED_ODB CHECK_SYNTH_ODB CHECK_MIN_ROUTING_LAYER CHECK_MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  setup  $name is not set"
    puts "0 passed, 1 failed"
    exit 1
  }
}

read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# ============================================================================
# Outline
# ============================================================================

# Utilization is the sizing rule: standard cells of the synthesized netlist
# and the macros over the core.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_cell_area 0.0
set synth_macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set synth_macro_area [expr {$synth_macro_area + $area}]
  } else {
    set synth_cell_area [expr {$synth_cell_area + $area}]
  }
}
set core_area [expr {[um $core_width] * [um $core_height]}]
set utilization [expr {100.0 * ($synth_cell_area + $synth_macro_area) / $core_area}]
result [expr {abs($utilization - 47.0) <= 1.0}] outline:utilization \
  [format "%.2f%% (%.1f + %.1f um2 over %.1f um2)" $utilization $synth_cell_area \
     $synth_macro_area $core_area]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  outline:placed_utilization  %.2f%%" [expr {100.0 * $placed_area / $core_area}]]

set aspect [expr {double($core_height) / $core_width}]
result [expr {abs($aspect - 1.3) <= 0.01}] outline:aspect \
  [format "%.4f (%.3f x %.3f um)" $aspect [um $core_width] [um $core_height]]

# ============================================================================
# Macros
# ============================================================================

# Planned orientation and the core edges each macro is flush with
set macro_plan {
  u_data_mem0    R0 {north}
  u_data_mem1    MY {north}
  u_data_mem2    R0 {north}
  u_data_mem3    MY {north}
  u_tag_mem      R0 {north}
  u_heap_mem0    R0 {north east}
  u_heap_mem1    R0 {east}
  u_finished_mem R0 {east}
  u_trie_mem0    R0 {}
  u_trie_mem1    MY {}
}

# Within this, a macro counts as flush (pins are put on track by at most one
# M4 pitch). Between it and 14 um, rows lose their taps.
set flush_limit [expr {int(0.135 * $dbu)}]
set edge_min    [expr {int(14.0 * $dbu)}]

set boxes [dict create]
foreach {name orientation flush_edges} $macro_plan {
  set inst [$block findInst $name.u_macro]
  if { $inst == "NULL" } {
    result 0 macros:$name "missing"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name $box

  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros:$name:fixed \
    [$inst getPlacementStatus]
  result [expr {[$inst getOrient] eq $orientation}] macros:$name:orientation \
    "[$inst getOrient], planned $orientation"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside macros:$name:inside [format "(%.3f %.3f) (%.3f %.3f)" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

  set distances [dict create \
    west  [expr {[$box xMin] - [$core xMin]}] \
    east  [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] \
    north [expr {[$core yMax] - [$box yMax]}]]
  dict for {edge distance} $distances {
    set flush [expr {$distance >= 0 && $distance <= $flush_limit}]
    if { $edge in $flush_edges } {
      result $flush macros:$name:$edge [format "%.3f um, planned flush" [um $distance]]
    } else {
      result [expr {$flush || $distance >= $edge_min}] macros:$name:$edge \
        [format "%.3f um" [um $distance]]
    }
  }
}

if { [dict size $boxes] == 10 } {
  set order {u_data_mem0 u_data_mem1 u_data_mem2 u_data_mem3 u_tag_mem}
  set ordered 1
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set west [dict get $boxes [lindex $order [expr {$i - 1}]]]
    set east [dict get $boxes [lindex $order $i]]
    if { [$west xMax] > [$east xMin] } {
      set ordered 0
    }
  }
  result $ordered macros:band_order "west to east: [join $order {, }]"
}

# ============================================================================
# Pins
# ============================================================================

set horizontal_layer M4
set vertical_layer   M5

proc pin_edge { die box } {
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  return none
}

set pin_plan {
  jnt_*  west
  prd_*  north
  lbl_*  south
  apb_*  south
  tap_*  south
  scan_* south
  clk    south
  rst_n  south
}

set misplaced {}
set wrong_layer {}
set unplanned {}
set state_low  ""
set logprob_high ""
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {pattern edge} $pin_plan {
    if { [string match $pattern $name] } {
      set planned $edge
      break
    }
  }
  if { $planned eq "" } {
    lappend unplanned $name
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED} } {
    lappend misplaced "$name (unplaced)"
    continue
  }
  incr pin_count
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge $die $box]
  if { $edge ne $planned } {
    lappend misplaced "$name ($edge)"
  }
  set layer [[$box getTechLayer] getName]
  set wanted [expr {$planned eq "west" ? $horizontal_layer : $vertical_layer}]
  if { $layer ne $wanted } {
    lappend wrong_layer "$name ($layer)"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [string match jnt_st_* $name] && ($state_low eq "" || $y < $state_low) } {
    set state_low $y
  }
  if { [string match jnt_lp_* $name] && ($logprob_high eq "" || $y > $logprob_high) } {
    set logprob_high $y
  }
  if { $name in {clk rst_n} } {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set offset [expr {abs($x - $middle) / ([$die xMax] - [$die xMin])}]
    result [expr {$offset <= 0.05}] pins:$name:middle [format "%.3f um from the middle" \
      [expr {abs($x - $middle) / $dbu}]]
  }
}
result [expr {[llength $misplaced] == 0}] pins:edges \
  "$pin_count on their planned edges[expr {[llength $misplaced] ? ", off: [lrange $misplaced 0 9]" : ""}]"
result [expr {[llength $wrong_layer] == 0}] pins:layers \
  "west on $horizontal_layer, north and south on $vertical_layer[expr {[llength $wrong_layer] ? ", off: [lrange $wrong_layer 0 9]" : ""}]"
result [expr {[llength $unplanned] == 0}] pins:planned \
  "[llength $unplanned] ports without a planned edge [lrange $unplanned 0 9]"
result [expr {$state_low ne "" && $logprob_high ne "" && $state_low > $logprob_high}] \
  pins:joint_order "jnt_st_* above jnt_lp_* on the west edge"

# ============================================================================
# Routing layers
# ============================================================================

set lowest  [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set min_layer [$tech findLayer $::env(CHECK_MIN_ROUTING_LAYER)]
set max_layer [$tech findLayer $::env(CHECK_MAX_ROUTING_LAYER)]
result [expr {$min_layer != "NULL" && [$min_layer getRoutingLevel] >= $lowest}] \
  settings:min_routing_layer $::env(CHECK_MIN_ROUTING_LAYER)
result [expr {$max_layer != "NULL" && [$max_layer getRoutingLevel] <= $highest}] \
  settings:max_routing_layer $::env(CHECK_MAX_ROUTING_LAYER)

# ============================================================================
# M7 bands
# ============================================================================

set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
result [expr {[llength $bands] >= 3}] bands:count "[llength $bands] full-height M7 obstructions"

set tracks [[$block findTrackGrid $m7] getGridX]
set free 0
foreach x $tracks {
  foreach band $bands {
    if { $x > [lindex $band 0] && $x < [lindex $band 1] } {
      incr free
      break
    }
  }
}
result [expr {3 * $free >= [llength $tracks]}] bands:tracks \
  [format "%d of %d M7 tracks (%.1f%%)" $free [llength $tracks] \
     [expr {100.0 * $free / max(1, [llength $tracks])}]]

# Channels C0 to C2 between the core's west edge and the tag macro's east edge
if { [dict size $boxes] == 10 } {
  set channels [list \
    [list C0 [$core xMin] [[dict get $boxes u_data_mem0] xMin]] \
    [list C1 [[dict get $boxes u_data_mem1] xMax] [[dict get $boxes u_data_mem2] xMin]] \
    [list C2 [[dict get $boxes u_data_mem3] xMax] [[dict get $boxes u_tag_mem] xMax]]]
  set crossings {}
  foreach band $bands {
    foreach channel $channels {
      lassign $channel channel_name low high
      if { [lindex $band 0] < $high && [lindex $band 1] > $low } {
        lappend crossings "$channel_name ([um [lindex $band 0]] to [um [lindex $band 1]] um)"
      }
    }
  }
  result [expr {[llength $crossings] == 0}] bands:channels "bands clear of C0 to C2 $crossings"
}

# Power shapes: M7 straps, and vias with a cut next to M7 (V6, V7)
set intrusions 0
set example ""
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set touches_m7 0
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { $via != "NULL" && ([$via getTopLayer] == $m7 || [$via getBottomLayer] == $m7) } {
          set touches_m7 1
        }
      } elseif { [$sbox getTechLayer] == $m7 } {
        set touches_m7 1
      }
      if { !$touches_m7 } {
        continue
      }
      foreach band $bands {
        if { [$sbox xMin] < [lindex $band 1] && [$sbox xMax] > [lindex $band 0] } {
          incr intrusions
          if { $example eq "" } {
            set example [format "%s at (%.3f %.3f)" [$net getName] [um [$sbox xMin]] [um [$sbox yMin]]]
          }
        }
      }
    }
  }
}
result [expr {$intrusions == 0}] bands:power "$intrusions power shapes on or next to M7 in a band $example"

# ============================================================================
# Verdict
# ============================================================================

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
