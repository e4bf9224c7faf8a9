# ----------------------------------------------------------------------------
# bsd_slice_clocks.tcl -- clocks, derates and clock crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name apb_pclk -period $apb_pclk_period [get_ports apb_pclk]
create_clock -name tap_tck  -period $tap_tck_period  [get_ports tap_tck]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro views are typical-only and stand in at every corner, so their arcs
# carry 10% each way and their setup and hold times grow by 10%. The hold
# check takes the early factor, which is therefore above one here.
foreach macro {fakeram7_256x34 fakeram7_64x21 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ============================================================================
# Crossings between asynchronous clocks
# ============================================================================

foreach launch_group $asynchronous_clocks {
    foreach capture_group $asynchronous_clocks {
        if {$launch_group eq $capture_group} {
            continue
        }
        foreach launch $launch_group {
            foreach capture $capture_group {
                set launch_period  [get_property [get_clocks $launch] period]
                set capture_period [get_property [get_clocks $capture] period]
                set bound          [expr {min($launch_period, $capture_period)}]
                # Every crossing is a two-flop synchronizer or a held word that
                # is loaded only after a synchronized flag has changed. Bounding
                # the data path to the shorter period keeps the word stable for
                # a destination edge before the flag selects it. Hold between
                # unrelated edges is not checked.
                set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
                set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
}
