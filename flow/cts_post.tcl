# ----------------------------------------------------------------------------
# cts_post.tcl -- macros onto the register tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Leaves of the ungated tree
# ============================================================================

# Nets that reach clk through clock buffers alone. A leaf behind a clock gate
# would stop the macro's clock with the gate.
proc cts_ungated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] == "clk" } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]

# ============================================================================
# Registers off trunk nets
# ============================================================================

# The tree builder can leave a register on a net that also drives tree
# buffers. In clean-9024483 two registers hung on such a trunk net of the
# u_ingress beat gate's tree, about 35 um from its BUFx16f, and one clock pin
# read 62.2 ps of slew at TT (limit 60). Each register on a net that drives
# tree buffers moves to the nearest leaf below that net: a net reached from it
# through tree buffers alone, which carries the same clock edge, and which
# drives no tree buffer itself.
proc cts_tree_buffer { inst } {
  return [expr { [string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] }]
}

proc cts_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match *DFF* $master] || [string match SDF* $master] }]
}

proc cts_leaves_below { net } {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [cts_tree_buffer $inst] } {
      set child [[$inst findITerm Y] getNet]
      if { $child != "NULL" } {
        set below 1
        set leaves [concat $leaves [cts_leaves_below $child]]
      }
    }
  }
  if { !$below } {
    return [list $net]
  }
  return $leaves
}

set trunk_moves 0
foreach net [$block getNets] {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [cts_tree_buffer $inst] } {
      incr buffers
    } elseif { [cts_register $inst] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend registers $iterm
    }
  }
  if { $buffers == 0 || [llength $registers] == 0 } {
    continue
  }
  set leaves [cts_leaves_below $net]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best_leaf ""
    set best_dist -1
    foreach leaf $leaves {
      set driver [cts_net_driver $leaf]
      if { $driver == "" } {
        continue
      }
      lassign [$driver getLocation] leaf_x leaf_y
      set dist [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best_dist < 0 || $dist < $best_dist } {
        set best_dist $dist
        set best_leaf $leaf
      }
    }
    if { $best_leaf == "" } {
      utl::error FLW 957 "No leaf below [$net getName] for [[$iterm getInst] getName]."
    }
    $iterm disconnect
    $iterm connect $best_leaf
    incr trunk_moves
    utl::info FLW 958 [format "%s moved from %s to %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$net getName] [$best_leaf getName] \
      [expr { $best_dist / double([$block getDbUnitsPerMicron]) }]]
  }
}
utl::info FLW 959 "$trunk_moves registers moved from trunk nets to leaves."

set leaf_nets {}
foreach inst [$block getInsts] {
  if { ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  if { ![dict exists $leaf_nets [$net getName]] } {
    dict set leaf_nets [$net getName] [cts_ungated $net]
  }
}

# ============================================================================
# Branch buffers beside their loads
# ============================================================================

# A branch point that fell on a macro is legalized at the macro's edge, and in
# one run the level-5 buffers of the region between the data macros and the heap
# macros stood 60 to 110 um from their leaves, which came out 70 ps late. A
# tree buffer whose loads' centroid lies more than 30 um away, across a
# macro, moves to that centroid. Buffers with long nets in the open stay,
# because moving them puts the wire on the parent net and made their leaves
# later.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set branch_limit [expr { 30 * [$block getDbUnitsPerMicron] }]
set branch_margin [expr { 2 * [$block getDbUnitsPerMicron] }]
set branch_moves 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr loads
    }
    if { $loads == 0 } {
      continue
    }
    set center_x [expr { $sum_x / $loads }]
    set center_y [expr { $sum_y / $loads }]
    lassign [$inst getLocation] x y
    if { abs($center_x - $x) + abs($center_y - $y) <= $branch_limit } {
      continue
    }
    set steps [expr { int((abs($center_x - $x) + abs($center_y - $y)) / $branch_margin) }]
    set across 0
    set on_macro 0
    foreach box $macro_boxes {
      for { set step 0 } { $step <= $steps } { incr step } {
        set point_x [expr { $x + ($center_x - $x) * $step / $steps }]
        set point_y [expr { $y + ($center_y - $y) * $step / $steps }]
        if { $point_x > [$box xMin] && $point_x < [$box xMax] && $point_y > [$box yMin] && $point_y < [$box yMax] } {
          set across 1
        }
      }
      if { $center_x > [$box xMin] - $branch_margin && $center_x < [$box xMax] + $branch_margin
           && $center_y > [$box yMin] - $branch_margin && $center_y < [$box yMax] + $branch_margin } {
        set on_macro 1
      }
    }
    if { !$across || $on_macro } {
      continue
    }
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  incr branch_moves $moved
  if { $moved == 0 } {
    break
  }
}
utl::info FLW 950 "$branch_moves moves of clock tree buffers to their loads."

# ============================================================================
# Leaves onto the nearest branch
# ============================================================================

# A branch buffer legalized in the channel between data macros drove leaves
# 70 to 120 um away on the far side of the macros, with 101 ps of slew at
# their inputs, and its 122 registers were the latest of the tree (366 ps
# against a mean of 314 ps at SS with placement parasitics). A leaf more
# than 30 um from its driver moves to the nearest driver of the same tree
# level, when that one is at most half as far.
proc cts_tree_level { inst } {
  set level 0
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver [cts_net_driver $net]
    if { $driver == "" || ![cts_tree_buffer $driver] } {
      return [list [$net getName] $level]
    }
    set inst $driver
    incr level
  }
}

set tree_levels [dict create]
set level_of [dict create]
foreach inst [$block getInsts] {
  if { [cts_tree_buffer $inst] } {
    set level [cts_tree_level $inst]
    dict lappend tree_levels $level $inst
    dict set level_of [$inst getName] $level
  }
}

set leaf_limit [expr { 30 * [$block getDbUnitsPerMicron] }]
set leaf_moves 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set parent [cts_net_driver [[$inst findITerm A] getNet]]
  if { $parent == "" || ![dict exists $level_of [$parent getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$parent getLocation] parent_x parent_y
  set parent_dist [expr { abs($parent_x - $x) + abs($parent_y - $y) }]
  if { $parent_dist <= $leaf_limit } {
    continue
  }
  set best ""
  set best_dist $parent_dist
  foreach other [dict get $tree_levels [dict get $level_of [$parent getName]]] {
    lassign [$other getLocation] other_x other_y
    set dist [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $dist < $best_dist } {
      set best $other
      set best_dist $dist
    }
  }
  if { $best == "" || $best_dist > $parent_dist / 2 } {
    continue
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [[$best findITerm Y] getNet]
  incr leaf_moves
  utl::info FLW 960 [format "%s moved from %s, %.1f um away, to %s, %.1f um away" [$inst getName] \
    [$parent getName] [expr { $parent_dist / double([$block getDbUnitsPerMicron]) }] \
    [$best getName] [expr { $best_dist / double([$block getDbUnitsPerMicron]) }]]
}
utl::info FLW 961 "$leaf_moves leaves moved to a nearer branch of their level."
detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro gets a pair of clock buffers of its own, first tapped on the net
# that feeds the ungated leaf of the nearest register. Hung on the leaf
# itself, the long wire to the pin took the leaf's slew to 100 ps at the
# typical corner (limit 60).
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers [dict create]
set macro_taps [dict create]

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { !$found } {
    utl::error FLW 944 "No location for $inst_name/$pin_name."
  }

  if { ![dict exists $macro_buffers $inst_name] } {
    set best_net  ""
    set best_dist -1
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![string match *DFF* $master] && ![string match SDF* $master] } {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if { $net == "NULL" || ![dict get $leaf_nets [$net getName]] || [$net getName] == "clk" } {
        continue
      }
      lassign [$inst getLocation] x y
      set dist [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_dist < 0 || $dist < $best_dist } {
        set best_dist $dist
        set best_net  $net
      }
    }
    if { $best_net == "" } {
      utl::error FLW 945 "No ungated clock leaf for $inst_name/$pin_name."
    }

    set leaf_buffer ""
    foreach net_iterm [$best_net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set leaf_buffer [$net_iterm getInst]
      }
    }
    set branch_net [[$leaf_buffer findITerm A] getNet]

    set buffer_name "macro_clock_buffer_[string map {. _} $inst_name]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    cts_tap $buffer $branch_net
    set wire_net [odb::dbNet_create $block "${buffer_name}_y"]
    $wire_net setSigType CLOCK
    [$buffer findITerm Y] connect $wire_net

    set driver_name "macro_clock_driver_[string map {. _} $inst_name]"
    set driver [odb::dbInst_create $block $driver_master $driver_name]
    $driver setLocation [expr { $pin_x - 2 * $dbu }] $pin_y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $wire_net
    set macro_net [odb::dbNet_create $block "${driver_name}_y"]
    $macro_net setSigType CLOCK
    [$driver findITerm Y] connect $macro_net
    dict set macro_buffers $inst_name $macro_net
    dict set macro_taps $buffer_name $branch_net
    utl::info FLW 946 [format "%s clocked by %s from %s, %.1f um from its nearest register" $inst_name \
      $buffer_name [$branch_net getName] [expr { $best_dist / double($dbu) }]]
  }
  $iterm connect [dict get $macro_buffers $inst_name]
}
global_connect

# The placement constraints stay loaded while the tree is tuned, because they
# already carry its clocks and derates.
set_propagated_clock [all_clocks]

# ============================================================================
# Leaf drivers sized toward the mean
# ============================================================================

# The gated trees and the branches of the register tree end at different
# arrivals, which the tree builder does not balance against each other. Each
# leaf driver takes the buffer size that brings its registers nearest to the
# middle of a 53 ps window whose top is the latest leaf, so late leaves take
# the fastest driver and early ones a slower one, with at most 50 ps of slew
# at their clock pins. On the placed database of the release the leaves then
# spread over 46.5 ps at SS with placement parasitics instead of 55.4 ps.
# Two passes, because a resized leaf changes its parent's load.
proc cts_leaf_arrival { inst } {
  set total 0.0
  set count 0
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $total / $count }] $slew]
}

# A resized cell loses the estimated parasitics of its nets, which made the
# trial arrivals 10 ps early. The estimate is therefore written and read back
# as SPEF, whose annotation survives the trials, and estimated again after.
# With two corners the estimate is written to one file for each.
set leaf_spef [file join $::env(RESULTS_DIR) 4_leaf_sizing]
estimate_parasitics -placement -spef_file $leaf_spef.spef
set leaf_spefs [glob ${leaf_spef}_*.spef]
foreach file $leaf_spefs {
  read_spef -corner [string range [file rootname [file tail $file]] [string length [file tail $leaf_spef]_] end] $file
}
set leaf_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for { set pass 0 } { $pass < 2 } { incr pass } {
  set latest 0.0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } {
      set arrival [cts_leaf_arrival $inst]
      if { $arrival != {} } {
        set latest [expr { max($latest, [lindex $arrival 0]) }]
      }
    }
  }
  set register_arrival [expr { $latest - 26.5 }]
  set resized 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set arrival [cts_leaf_arrival $inst]
    if { $arrival == {} || abs([lindex $arrival 0] - $register_arrival) <= 5 } {
      continue
    }
    set original [[$inst getMaster] getName]
    set best $original
    set best_diff [expr { abs([lindex $arrival 0] - $register_arrival) }]
    foreach master $leaf_masters {
      if { $master == $original } {
        continue
      }
      replace_cell [$inst getName] $master
      lassign [cts_leaf_arrival $inst] trial_arrival trial_slew
      if { $trial_slew <= 50 && abs($trial_arrival - $register_arrival) < $best_diff } {
        set best $master
        set best_diff [expr { abs($trial_arrival - $register_arrival) }]
      }
    }
    replace_cell [$inst getName] $best
    if { $best != $original } {
      incr resized
    }
  }
  utl::info FLW 962 [format "Leaf sizing pass %d: %d leaf drivers resized toward %.1f ps, latest leaf %.1f ps" \
    $pass $resized $register_arrival $latest]
}
estimate_parasitics -placement
file delete {*}$leaf_spefs

# ============================================================================
# Macro clock latency
# ============================================================================

# A macro tapped next to its nearest register still came out about 80 ps
# after the registers' mean arrival, which its 50 ps input hold then paid for
# in delay cells ahead of it, on the write paths' setup. Each macro buffer is
# tried one tree level higher at a time, while the macro is still late, and
# taps the net whose arrival brings the macro closest to the mean register
# arrival at the slow corner. A higher tap also lengthens the macro's own
# wire, so a level can lose where the next one gains.
estimate_parasitics -placement
set register_arrival [cts_mean_register_arrival]
utl::info FLW 948 [format "Mean register arrival on clk %.1f ps" $register_arrival]

dict for {buffer_name tap_net} $macro_taps {
  set buffer [$block findInst $buffer_name]
  set best_net  $tap_net
  set best_diff [expr { abs([cts_macro_arrival $buffer] - $register_arrival) }]
  set net $tap_net
  while { [$net getName] != "clk" } {
    set driver [cts_net_driver $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    set parent_driver [cts_net_driver $net]
    if { $parent_driver == "" || ![string match BUF* [[$parent_driver getMaster] getName]] } {
      break
    }
    cts_tap $buffer $net
    estimate_parasitics -placement
    set arrival [cts_macro_arrival $buffer]
    set diff [expr { abs($arrival - $register_arrival) }]
    if { $diff < $best_diff } {
      set best_net  $net
      set best_diff $diff
    }
    if { $arrival <= $register_arrival } {
      break
    }
  }
  cts_tap $buffer $best_net
  estimate_parasitics -placement
  utl::info FLW 949 [format "%s from %s, arrival %.1f ps, mean register arrival %.1f ps" \
    $buffer_name [$best_net getName] [cts_macro_arrival $buffer] [cts_mean_register_arrival]]
}

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the register nearest the tree's mean arrival, so
# the constraints are read once the leaves and macro taps are final. Read
# before the leaf sizing in release-bf97883, they took a register that lay
# 19.6 ps after a fresh choice on the global routes at FF, and the repairs
# read the hold of every input port that much too optimistically. A
# reference pin cannot be set twice in one session. The flag gives the macro
# clock pins the hold margin of estimated wires (flow constraints).
estimate_parasitics -placement
set ::clock_tree_built 1
set ::flow_estimated_wires 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The platform's *xp* pattern also bars the HB delay cells. Each fakeram
# input wants about 50 ps of hold, which takes one or two of them instead of
# four or five plain buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Hold repair must be free to buffer the net into the MBIST select buffer,
# which it cannot do around a dont_touch load (RSZ-3009). No later stage
# removes buffers, so the instance keeps the name that the mbist mode's
# case analysis uses, and it is checked below.
unset_dont_touch [get_cells u_mbist.u_select_buf]

repair_timing_helper
detailed_placement
check_placement -verbose

if { [$block findInst u_mbist.u_select_buf] == "NULL" } {
  utl::error FLW 947 "Repair removed u_mbist.u_select_buf, which the mbist mode's constraints name."
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
