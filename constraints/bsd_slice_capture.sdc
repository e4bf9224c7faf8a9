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

# Test muxes and clock gate test enables follow scan_mode during capture
set_case_analysis 1 [get_ports scan_mode]
# Flops capture their functional data at speed
set_case_analysis 0 [get_ports scan_en]

source $constraints/bsd_slice_ports.tcl
