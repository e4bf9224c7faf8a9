# ----------------------------------------------------------------------------
# bsd_slice_mbist.sdc -- memory built-in self-test mode
# ----------------------------------------------------------------------------

set mode                 mbist
set clk_period           1066.667
set apb_pclk_period      5000
set tap_tck_period       20000
set asynchronous_clocks  {clk apb_pclk tap_tck}

set constraints [file dirname [info script]]
source $constraints/bsd_slice_clocks.tcl

# Scan held off while the engine runs
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low while the engine runs
set_case_analysis 0 [get_ports scan_en]

# The collar select is driven by an instantiated kit buffer so that it has a
# leaf pin. Holding it at 1 times every macro input from the MBIST engine
# through the collar muxes, in place of the functional paths.
set_case_analysis 1 [get_pins u_mbist.u_select_buf/Y]

source $constraints/bsd_slice_ports.tcl
