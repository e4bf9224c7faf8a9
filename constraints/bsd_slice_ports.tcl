# ----------------------------------------------------------------------------
# bsd_slice_ports.tcl -- port drive, load and budgets by interface
# ----------------------------------------------------------------------------

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Budgets
# ============================================================================

set joint_budget       427
set prediction_budget  480
set label_budget       587
set apb_budget         2500
set tap_budget         8000
set scan_core_budget   [expr {0.4 * $clk_period}]
set scan_apb_budget    [expr {0.4 * $apb_pclk_period}]

# During shift the functional ports see the shift clocks only, and get the
# scan ports' share of the period.
if {$mode eq "shift"} {
    set joint_budget       $scan_core_budget
    set prediction_budget  $scan_core_budget
    set label_budget       $scan_core_budget
    set apb_budget         $scan_apb_budget
}

proc budget_ports {edge budget inputs outputs args} {
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget {*}$args [get_ports $inputs]
        set_input_delay {*}$edge -min 0       {*}$args [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget {*}$args [get_ports $outputs]
        set_output_delay {*}$edge -min 0       {*}$args [get_ports $outputs]
    }
}

source /opt/signoff/sdc.tcl

set core_edge  [at_mean_arrival clk]
set apb_edge   [at_mean_arrival apb_pclk]
set tap_edge   [at_mean_arrival tap_tck]

# ============================================================================
# Core clock interfaces
# ============================================================================

# Joint link
budget_ports $core_edge $joint_budget \
    {jnt_lp_valid jnt_lp_data[*] jnt_st_ready} \
    {jnt_lp_ready jnt_st_valid jnt_st_data[*] jnt_st_hdr[*]}

# Prediction link
budget_ports $core_edge $prediction_budget \
    {prd_req_ready prd_fill_valid prd_fill_data[*]} \
    {prd_req_valid prd_req_data[*] prd_fill_credit}

# Label stream
budget_ports $core_edge $label_budget \
    {lbl_ready} \
    {lbl_valid lbl_data[*]}

# ============================================================================
# APB
# ============================================================================

budget_ports $apb_edge $apb_budget \
    {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]} \
    {apb_prdata[*] apb_pready apb_pslverr}

# ============================================================================
# TAP
# ============================================================================

# tap_tdo and tap_tdo_en change on the falling edge of tap_tck and are sampled
# outside on the rising edge, which leaves half a period inside the block.
budget_ports $tap_edge $tap_budget \
    {tap_tms tap_tdi} \
    {tap_tdo tap_tdo_en}

# ============================================================================
# Scan
# ============================================================================

# The APB domain holds more flops than a balanced chain, so the flow's
# stitching deals the flops out in domain order (its check FLW-932 stops on
# any other layout). Chains 0 to 29 hold clk flops, chain 30 runs from clk
# flops through a lockup latch into apb_pclk flops, and chain 31 holds
# apb_pclk flops. Each scan input has the clock of its chain's first flop and
# each scan output that of its last.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    if {$chain < 30} {
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
budget_ports $core_edge $scan_core_budget $core_scan_inputs $core_scan_outputs
budget_ports $apb_edge $scan_apb_budget {scan_in[31]} {scan_out[30] scan_out[31]}

# The test controls are quasi-static and set up from either clock.
budget_ports $core_edge $scan_core_budget {scan_en scan_mode} {}
budget_ports $apb_edge $scan_apb_budget {scan_en scan_mode} {} -add_delay

# ============================================================================
# Resets
# ============================================================================

# rst_n and apb_presetn assert asynchronously and release through two-flop
# synchronizers, so neither has a clock. Assertion is bounded to one period of
# the domain that each resets, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_pclk_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
