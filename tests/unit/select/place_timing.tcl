# ----------------------------------------------------------------------------
# place_timing.tcl -- placed and repaired timing estimate of one unit
# ----------------------------------------------------------------------------

set out      $::env(OUT)
set top      $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $out/asap7sc7p5t_*_SS_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out/$top.v
link_design $top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Core clock at the slow corner
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF
create_clock -name clk -period 1.066667 [get_ports clk]
set_clock_uncertainty -setup 0.032 [all_clocks]
set_timing_derate -late 1.05
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# joint link budget at the slice edge
set joint_ports [get_ports -quiet jnt_*]
if {[llength $joint_ports] > 0} {
  set_input_delay 0.427 -clock clk [get_ports -quiet {jnt_lp_valid jnt_lp_data*}]
  set_output_delay 0.427 -clock clk [get_ports -quiet jnt_lp_ready]
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set buffered [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins]] 0]
puts "RESULT buffered_reg_to_reg_slack_ns [format %.3f [get_property $buffered slack]]"
# Sizing aims at 100 ps of slack, so the reported slack shows the headroom
# instead of stopping at zero.
repair_timing -setup -setup_margin 0.1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -digits 3 -fields {fanout cap slew}
set worst [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins]] 0]
puts "RESULT sized_reg_to_reg_slack_ns [format %.3f [get_property $worst slack]]"
puts "RESULT placed_cells [llength [get_cells *]]"
if {[llength $joint_ports] > 0} {
  report_checks -path_delay max -through $joint_ports -digits 3 -fields {fanout cap slew}
  set port_path [lindex [find_timing_paths -path_delay max -through $joint_ports] 0]
  puts "RESULT joint_port_slack_ns [format %.3f [get_property $port_path slack]]"
}
# worst slack at each register group, named after its register
array set group_slack {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set group [regsub {_\$.*} [get_full_name $pin] {}]
  set slack [get_property $pin slack_max]
  if {![info exists group_slack($group)] || $slack < $group_slack($group)} {
    set group_slack($group) $slack
  }
}
foreach group [lsort [array names group_slack]] {
  puts "GROUP [format %.3f $group_slack($group)] $group"
}
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 400 -endpoint_path_count 1] {
  puts "ENDPOINT [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
