# ----------------------------------------------------------------------------
# bsd_slice_capture.sdc -- at-speed scan capture mode
# ----------------------------------------------------------------------------

set mode                 capture
set clk_period           1066.667
set apb_pclk_period      5000
set tap_tck_period       20000
set asynchronous_clocks  {clk apb_pclk tap_tck}

set constraints [file dirname [info script]]
source $constraints/bsd_slice_clocks.tcl

# No logic reads scan_mode, since the clock gates and scan flops take scan_en.
# It is set to the tester's capture value only to record the test setting in
# this mode's constraints and hand-off views, and it changes no timing.
set_case_analysis 1 [get_ports scan_mode]
# Flops capture their functional data at speed
set_case_analysis 0 [get_ports scan_en]

source $constraints/bsd_slice_ports.tcl
