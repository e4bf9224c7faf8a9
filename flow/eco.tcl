# ----------------------------------------------------------------------------
# eco.tcl -- timing ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# A second pass starts from the first one's database and extraction.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_drt"}]
set eco_spef  [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_eco_before.spef"}]
load_design $eco_input.odb $eco_input.sdc

set block [ord::get_db_block]

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 2

# Routed database already clean
# Any change reroutes its nets, and the detailed router then reworks the
# whole die, which stopped once with DRT-1231 on an untouched flop's pin. A
# database that meets setup, hold, slew and capacitance on its own extraction
# is passed on unchanged.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
utl::info FLW 955 [format "ECO: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations before repair" \
  $setup_slack $hold_slack $slew_violations $cap_violations]
if { $setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $cap_violations == 0 } {
  utl::info FLW 956 "ECO: no repair needed, the routed database is written unchanged."
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  set channel [open $::env(RESULTS_DIR)/5_eco_after.txt w]
  puts $channel [format "setup %.2f hold %.2f" $setup_slack $hold_slack]
  close $channel
  exit 0
}

# Every net that the repair leaves alone keeps the extraction that
# eco_extract.tcl made of the routed database, and the nets that it makes are
# estimated from placement. The fillers and decaps go first, so that new and
# resized cells find sites, and come back once the cells are legal.
remove_fillers
est::set_parasitics_src placement

# Global routing runs incrementally around the repair, so that only the nets
# that it changes get new guides and every other net keeps the guides that its
# wires follow. The run of 50e379a routed the whole die globally again: the
# detailed router then reworked every net for 47 minutes (1,227 violations
# after its first pass), and the result broke the sign-off deck's M2 and V1
# rules in thousands of places where the routed database had passed it.
source [file join [file dirname [file normalize [info script]]] fastroute.tcl]
global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The pins of every signal net, so that a net whose loads changed is found
# too: repair can remove a buffer and hang its loads on the buffer's driver,
# whose cells are all unchanged. In the run of 50e379a such a net kept its old
# wires, and the loads that it had gained were left open.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# The margins leave room for the difference between the placement estimate
# of a changed net and its extraction after routing.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# u_mbist.u_select_buf is named by the mbist mode's constraints.
if { [$block findInst u_mbist.u_select_buf] == "NULL" } {
  utl::error FLW 951 "The ECO removed u_mbist.u_select_buf, which the mbist mode's constraints name."
}

detailed_placement
check_placement -verbose
source [file join [file dirname [file normalize [info script]]] decap.tcl]

# ============================================================================
# ECO routing
# ============================================================================

# Every signal net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires. Incremental global routing gives the nets that
# the repair changed new guides, and the detailed router routes the nets
# without wires afresh to the new pin shapes.
set changed_insts 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DECAP* $master] || [string match FILLER* $master] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] == [list $master [$inst getLocation]] } {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    dict set changed_nets [$net getName] $net
  }
}
set changed_pins 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [dict exists $changed_nets [$net getName]] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [eco_net_pins $net] } {
    dict set changed_nets $name $net
    incr changed_pins
  }
}
dict for {name net} $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "ECO: [dict size $changed_nets] nets rerouted, of $changed_insts new, resized or moved cells and $changed_pins nets whose pins changed."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# The detailed router runs in a process of its own (eco_route.tcl). Called
# again in one session after it stopped with DRT-1231, it kept the state of
# the stop and ended 64 iterations at 1,254 violations without work
# (release-968f5f0).
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_placed.sdc
