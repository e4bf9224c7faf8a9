# ----------------------------------------------------------------------------
# eco_route.tcl -- detailed routing and extraction of the timing ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc

set block [ord::get_db_block]
set try   $::env(ECO_ROUTE_TRY)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

# The detailed router can stop in pin access with DRT-1231 on a pin whose net
# the repair did not touch, as the runs at 899e970 and 968f5f0 did. The nets
# of the pins that its message names then lose their wires too, the database
# is written again and the next process routes them on their guides. On the
# fourth try every signal wire goes first, and the die is routed afresh on
# the guides.
proc eco_failed_nets { block message } {
  set nets {}
  foreach word [regexp -all -inline {[^\s'"`(),;]+/[^\s'"`(),;]+} $message] {
    # The message prints the database's name, whose brackets may be escaped
    set word [string trimright $word .:]
    foreach name [list $word [string map {"\\\[" "\[" "\\\]" "\]"} $word]] {
      set iterm [$block findITerm $name]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
        break
      }
    }
  }
  return $nets
}

if { $try >= 4 } {
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 994 "ECO detailed route stopped in pin access three times: every signal wire goes."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The caught error holds only the message code, so the router's output is
# copied to a file and the pins are read from its DRT-1231 lines.
proc eco_detailed_route {} {
  global route_args
  detailed_route {*}$route_args
}

set route_log $::env(LOG_DIR)/5_eco_drt.log
if { [catch { tee -file $route_log eco_detailed_route } message] } {
  if { ![string match *1231* $message] } {
    utl::error FLW 991 "ECO detailed route failed: $message"
  }
  if { $try >= 4 } {
    utl::error FLW 995 "ECO detailed route stopped in pin access with every wire removed: $message"
  }
  set stream [open $route_log]
  set failures [lsearch -all -inline [split [read $stream] "\n"] *DRT-1231*]
  close $stream
  set nets [eco_failed_nets $block [join $failures "\n"]]
  utl::warn FLW 992 "ECO detailed route stopped in pin access (try $try), [llength $nets] nets named: [join $failures {; }]"
  if { [llength $nets] == 0 } {
    utl::error FLW 993 "No pin of the router's message was found in the database."
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
  set channel [open $::env(RESULTS_DIR)/5_eco_retry.txt w]
  puts $channel [join $failures "\n"]
  close $channel
  exit 0
}

# ============================================================================
# Result
# ============================================================================

# The database is written before extraction: extract_parasitics orders the
# wires again and drops the detailed router's patches. On the routed database
# of 50e379a, 117,950 patch rectangles in the DEF fell to 6 after extraction
# alone, and the ECO's database, written after its extraction, broke the
# sign-off deck's V1 enclosure and corner spacing rules (17,002 and 1,147
# markers), the routing check's corner spacing and eight GDS shapes.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}

puts "ECO after routing"
report_worst_slack -max
report_worst_slack -min
set channel [open $::env(RESULTS_DIR)/5_eco_after.txt w]
puts $channel [format "setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
close $channel
report_tns
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 2
report_check_types -max_slew -max_capacitance -violators
