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
# Macro clock pins
# ============================================================================

# Each macro gets a clock buffer of its own at its clock pin, driven from the
# net that feeds the ungated leaf of the nearest register, so that it sits one
# buffer below the same branch as the flops around it. Hung on the leaf
# itself, the long wire to the pin took the leaf's slew to 100 ps at the
# typical corner (limit 60).
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers [dict create]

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
    $buffer setLocation [expr { $pin_x - 2 * $dbu }] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    set macro_net [odb::dbNet_create $block "${buffer_name}_y"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    dict set macro_buffers $inst_name $macro_net
    utl::info FLW 946 [format "%s clocked by %s from %s, %.1f um from its nearest register" $inst_name \
      $buffer_name [$branch_net getName] [expr { $best_dist / double($dbu) }]]
  }
  $iterm connect [dict get $macro_buffers $inst_name]
}
global_connect

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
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
