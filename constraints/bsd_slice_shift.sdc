# ----------------------------------------------------------------------------
# bsd_slice_shift.sdc -- scan shift mode
# ----------------------------------------------------------------------------

# clk and apb_pclk come from one tester clock during shift, in phase. The
# one scan path between them runs through the lockup latch of chain 30,
# which is transparent while clk is low, so the data that it passes changes
# half a period (5 ns) after the clk edge, far beyond any skew between the
# trees, and its hold needs no check. Every other path between the two ends
# on a D pin that scan_en deselects, at a synchronizer of the clock
# crossings. They are therefore kept apart as in functional mode, where
# those paths carry their functional bound and no hold check.
set mode                 shift
set clk_period           10000
set apb_pclk_period      10000
set tap_tck_period       20000
set asynchronous_clocks  {clk apb_pclk tap_tck}

set constraints [file dirname [info script]]
source $constraints/bsd_slice_clocks.tcl

# The tester holds scan_mode high for the whole of the shift
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its tree to every scan flop and clock gate
# is timed against the shift clocks with the scan ports' budget. Its rise
# before the first shift edge and its fall before the launch edge of a
# capture are both these paths.

source $constraints/bsd_slice_ports.tcl
