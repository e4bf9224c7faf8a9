# ----------------------------------------------------------------------------
# bsd_slice_func.sdc -- functional mode
# ----------------------------------------------------------------------------

set mode                 func
set clk_period           1066.667
set apb_pclk_period      5000
set tap_tck_period       20000
set asynchronous_clocks  {clk apb_pclk tap_tck}

set constraints [file dirname [info script]]
source $constraints/bsd_slice_clocks.tcl

# Scan held off in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source $constraints/bsd_slice_ports.tcl
