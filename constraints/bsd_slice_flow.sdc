# ----------------------------------------------------------------------------
# bsd_slice_flow.sdc -- synthesis, placement and repair constraints
# ----------------------------------------------------------------------------

# Functional clocks with scan_en, scan_mode and the MBIST select left free, so
# that repair also covers capture paths through the test muxes, the collars
# and the shift paths.
set mode                 func
set clk_period           1066.667
set apb_pclk_period      5000
set tap_tck_period       20000
set asynchronous_clocks  {clk apb_pclk tap_tck}

# The flow reads a copy of this file from its results folder at synthesis, so
# the helpers are looked up beside the original that SDC_FILE names.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/bsd_slice_clocks.tcl] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/bsd_slice_clocks.tcl
source $constraints/bsd_slice_ports.tcl

# ============================================================================
# Test controls
# ============================================================================

# scan_en and scan_mode hold still through every functional and capture
# cycle. scan_en changes only between shift and capture, at the shift clock,
# and the shift mode's own SDC times its setup at 100 MHz. scan_mode is
# static for a whole test and is held by case analysis in every test mode.
# At-speed repair therefore leaves their setup alone, because the
# apb_pclk-relative budget of scan_en met the clk crossing bound at every
# scan flop and repair buffered a 10,000-pin net for a path that never runs
# at speed. The hold of scan_en does not depend on the period, so it is
# repaired here as sign-off checks it in shift mode.
set_false_path -from [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_en]

# ============================================================================
# Macro inputs on estimated wires
# ============================================================================

# On the routed database of release-bf97883 the hold slack at the macro
# inputs read 14.3 ps (median) and up to 19.5 ps less than on the global
# routes it came from, because extraction speeds up the registers' clock more
# than the macro taps'. The tree and global-route repairs therefore give the
# macro clock pins 10 ps more hold uncertainty. The ECO times the extraction,
# so it takes the margin out of the SDC that the stages wrote.
set macro_clock_pins {u_*.u_macro/clk u_*.u_macro/rclk u_*.u_macro/wclk}
if {[info exists ::flow_estimated_wires] && $::flow_estimated_wires} {
    set_clock_uncertainty -hold 18 [get_pins $macro_clock_pins]
} elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
}

