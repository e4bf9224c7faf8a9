# ----------------------------------------------------------------------------
# grt_taps.tcl -- macro clock taps checked on global routes
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] fastroute.tcl]
source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]

set block [ord::get_db_block]

# ============================================================================
# Trial global route
# ============================================================================

# The taps are read on a global route of their own before the flow's.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_taps.rpt
set_propagated_clock [all_clocks]

# ============================================================================
# Macro arrivals against the registers
# ============================================================================

# The taps were chosen on placement parasitics at SS. Each macro is read
# again on the global routes, late at SS and early at FF, against the mean
# register arrival. Moving a tap here was tried and left the estimator in a
# state that stopped the flow's repair with EST-0104, even after a full
# global route, so a macro beyond the limit is only reported.
set tap_limit 20

proc grt_macro_offsets { buffer } {
  set late  [expr { [cts_macro_arrival $buffer arrival_max_rise] - $::register_late }]
  set early [expr { [cts_macro_arrival $buffer arrival_min_rise] - $::register_early }]
  return [list $late $early]
}

# The script runs inside a proc of the flow, so the means are global.
estimate_parasitics -global_routing
set ::register_late  [cts_mean_register_arrival arrival_max_rise]
set ::register_early [cts_mean_register_arrival arrival_min_rise]
utl::info FLW 970 [format "Mean register arrival on clk %.1f ps late at SS, %.1f ps early at FF" \
  $::register_late $::register_early]

set beyond 0
foreach buffer [$block getInsts] {
  if { ![string match macro_clock_buffer_* [$buffer getName]] } {
    continue
  }
  set offsets [grt_macro_offsets $buffer]
  utl::info FLW 971 [format "%s on %s: %+.1f ps at SS, %+.1f ps at FF" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] {*}$offsets]
  if { max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) > $tap_limit } {
    utl::warn FLW 975 [format "%s lies more than %.0f ps from the mean register arrival." \
      [$buffer getName] $tap_limit]
    incr beyond
  }
}
utl::info FLW 974 "$beyond macro clock taps beyond $tap_limit ps on the global routes."
