# ----------------------------------------------------------------------------
# grt_post.tcl -- macro clock taps checked on the global routes
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]

set block [ord::get_db_block]

# ============================================================================
# Macro arrivals against the registers
# ============================================================================

# The taps were chosen on placement parasitics at SS. Each macro is read
# again on the global routes, late at SS and early at FF, and a macro more
# than tap_limit ps from the mean register arrival at either corner
# is tapped again on the tree net that brings it nearest at both.
set tap_limit 20

proc grt_macro_offsets { buffer } {
  set late  [expr { [cts_macro_arrival $buffer arrival_max_rise] - $::register_late }]
  set early [expr { [cts_macro_arrival $buffer arrival_min_rise] - $::register_early }]
  return [list $late $early]
}

proc grt_offset_cost { offsets } {
  return [expr { max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) }]
}

# Tree nets within two levels above and below a net, on clock buffers alone
proc grt_tap_candidates { net } {
  set candidates [list $net]
  set up $net
  for { set level 0 } { $level < 2 } { incr level } {
    set driver [cts_net_driver $up]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set up [[$driver findITerm A] getNet]
    if { [$up getName] == "clk" } {
      break
    }
    lappend candidates $up
  }
  set level_nets [list $net]
  for { set level 0 } { $level < 2 } { incr level } {
    set below {}
    foreach parent $level_nets {
      foreach iterm [$parent getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]
             && [string match BUF* [[$inst getMaster] getName]] } {
          lappend below [[$inst findITerm Y] getNet]
        }
      }
    }
    set candidates [concat $candidates $below]
    set level_nets $below
  }
  return $candidates
}

# The script runs inside a proc of the flow, so the means are global.
estimate_parasitics -global_routing
set ::register_late  [cts_mean_register_arrival arrival_max_rise]
set ::register_early [cts_mean_register_arrival arrival_min_rise]
utl::info FLW 970 [format "Mean register arrival on clk %.1f ps late at SS, %.1f ps early at FF" \
  $::register_late $::register_early]

set retapped 0
foreach buffer [$block getInsts] {
  if { ![string match macro_clock_buffer_* [$buffer getName]] } {
    continue
  }
  set offsets [grt_macro_offsets $buffer]
  set tap_net [[$buffer findITerm A] getNet]
  utl::info FLW 971 [format "%s on %s: %+.1f ps at SS, %+.1f ps at FF" [$buffer getName] \
    [$tap_net getName] {*}$offsets]
  if { [grt_offset_cost $offsets] <= $tap_limit } {
    continue
  }

  # Each candidate is routed and estimated before it is judged, because the
  # tap buffer's wire to the macro changes with it.
  set best_net  $tap_net
  set best_cost [grt_offset_cost $offsets]
  foreach net [lrange [grt_tap_candidates $tap_net] 1 end] {
    global_route -start_incremental
    cts_tap $buffer $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    set trial [grt_macro_offsets $buffer]
    utl::info FLW 972 [format "  %s: %+.1f ps at SS, %+.1f ps at FF" [$net getName] {*}$trial]
    if { [grt_offset_cost $trial] < $best_cost } {
      set best_net  $net
      set best_cost [grt_offset_cost $trial]
    }
  }
  global_route -start_incremental
  cts_tap $buffer $best_net
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $best_net != $tap_net } {
    incr retapped
  }
  utl::info FLW 973 [format "%s tapped on %s: %+.1f ps at SS, %+.1f ps at FF" [$buffer getName] \
    [$best_net getName] {*}[grt_macro_offsets $buffer]]
}
utl::info FLW 974 "$retapped macro clock taps moved after global routing."

# ============================================================================
# Repair after the taps
# ============================================================================

# A moved tap shifts the macro's hold and setup, so the placement is
# legalized and timing repaired again on the global routes, and the guides
# are written anew.
if { $retapped } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if { $retapped || [worst_slack -min] < 0 || [worst_slack -max] < 0 } {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}
