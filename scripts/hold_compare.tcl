# ----------------------------------------------------------------------------
# hold_compare.tcl -- hold paths split into clock, data and check
# ----------------------------------------------------------------------------

set script  [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    puts "FAIL  setup  $name is not set"
    exit 1
  }
  return $default
}

proc fail { text } {
  puts "FAIL  $text"
  exit 1
}

set corner_pvt {SS WC TT TC FF BC}
set corner     [setting HOLD_CORNER FF]
if { ![dict exists $corner_pvt $corner] } {
  fail "unknown corner $corner"
}
set pvt [dict get $corner_pvt $corner]

# HOLD_ESTIMATE=global_routing stands the tool's estimate in for the SPEF.
set estimate [expr {[info exists ::env(HOLD_ESTIMATE)] ? $::env(HOLD_ESTIMATE) : ""}]
if { $estimate ni {"" global_routing} } {
  fail "HOLD_ESTIMATE=$estimate, expected global_routing"
}

# ============================================================================
# Design, libraries and parasitics
# ============================================================================

set odb [setting HOLD_ODB]
if { ![file exists $odb] } {
  fail "database $odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
suppress_message STA 1212

set libraries [dict create]
set channel [open [setting HOLD_LIBRARIES]]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^([A-Z_]+):\s*(.*)$} $line -> name value] } {
    dict set libraries $name $value
  }
}
close $channel
if { ![dict exists $libraries ${pvt}_NLDM_LIB_FILES] || [llength [dict get $libraries ${pvt}_NLDM_LIB_FILES]] == 0
     || ![dict exists $libraries ADDITIONAL_LIBS] } {
  fail "no ${pvt}_NLDM_LIB_FILES or ADDITIONAL_LIBS in [setting HOLD_LIBRARIES]"
}
foreach file [concat [dict get $libraries ${pvt}_NLDM_LIB_FILES] [dict get $libraries ADDITIONAL_LIBS]] {
  read_liberty $file
}

if { $estimate eq "" } {
  set spef [setting HOLD_SPEF]
  if { ![file exists $spef] } {
    fail "SPEF $spef does not exist"
  }
  read_spef $spef
  set source [file tail $spef]
} else {
  set source "estimate=$estimate"
}

# The flow's constraints, as the ECO reads them
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC $project/constraints/bsd_slice_flow.sdc]
set_propagated_clock [all_clocks]

if { $estimate ne "" } {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) [file dirname [file dirname [file dirname [lindex [dict get $libraries ADDITIONAL_LIBS] 0]]]]
  }
  source $project/flow/parasitics.tcl
  if { [catch { estimate_parasitics -global_routing } message] } {
    fail "estimate_parasitics -global_routing: $message"
  }
}

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if { ![regexp {time\s+1(ps|ns)} $units -> time_unit] } {
  fail "unknown time unit: [string trim $units]"
}
set scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]

puts [format "HOLD corner=%s source=%s worst_ps=%.2f" $corner $source [expr {[worst_slack -min] * $scale}]]

# ============================================================================
# Endpoints
# ============================================================================

# Either the worst hold endpoints of this database or the list that another
# session wrote, so that two databases are read on the same pins.
set endpoints {}
if { [info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne "" } {
  set channel [open $::env(HOLD_ENDPOINTS)]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^PATH .*endpoint=(\S+)} $line -> pin] } {
      lappend endpoints $pin
    }
  }
  close $channel
  if { [llength $endpoints] == 0 } {
    fail "no PATH lines in $::env(HOLD_ENDPOINTS)"
  }
} else {
  set count [setting HOLD_COUNT 200]
  foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
}

# ============================================================================
# Paths
# ============================================================================

# Each line of the expanded report is a pin with its increment. An input pin's
# increment is the wire into it and an output pin's the cell behind it. The
# launch clock runs to the start point's clock pin, the capture clock from the
# second clock edge to the end point's clock pin.
proc split_path { endpoint } {
  sta::redirect_string_begin
  set target [get_pins -quiet $endpoint]
  if { $target eq "" } {
    set target [get_ports $endpoint]
  }
  report_checks -path_delay min -to $target -format full_clock_expanded -fields input_pin -digits 3
  set report [sta::redirect_string_end]

  set parts [dict create launch_cell 0 launch_wire 0 data_cell 0 data_wire 0 \
                         capture_cell 0 capture_wire 0 crpr 0 check 0 input 0 uncertainty 0 \
                         launch_edge 0 capture_edge 0 output 0]
  set section ""
  set startpoint ""
  set edges 0
  set slack ""
  foreach line [split $report "\n"] {
    set text [string trim $line]
    if { [regexp {^Startpoint: (\S+)} $text -> startpoint] } {
      continue
    }
    if { $text eq "" || [regexp {^(Endpoint|Path Group|Path Type|Corner|Delay|-+|Time|Description)\M} $text]
         || [regexp {^\(.*\)$} $text] || [regexp {^-+( +-+)*$} $text] } {
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +clock \S+ \((rise|fall) edge\)$} $text -> value] } {
      incr edges
      set section [expr {$edges == 1 ? "launch" : "capture"}]
      dict set parts ${section}_edge $value
      continue
    }
    if { [regexp {^[-0-9.]+ +[-0-9.]+ +clock source latency$} $text] } {
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +clock reconvergence pessimism$} $text -> value] } {
      dict set parts crpr $value
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +library hold time$} $text -> value] } {
      dict set parts check $value
      continue
    }
    if { [regexp {^[-0-9.]+ +(data arrival time|data required time)$} $text] } {
      set section [expr {$edges == 1 ? "done" : $section}]
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +[\^v]? *input external delay$} $text -> value] } {
      dict set parts input $value
      set section data
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +output external delay$} $text -> value] } {
      dict set parts output $value
      continue
    }
    if { [regexp {^([-0-9.]+) +[-0-9.]+ +clock uncertainty$} $text -> value] } {
      dict set parts uncertainty $value
      continue
    }
    if { [regexp {^([-0-9.]+) +(slack) \((MET|VIOLATED)\)$} $text -> slack] } {
      continue
    }
    if { [regexp {^([-0-9.]+) +([-0-9.]+) +[\^v] +(\S+) \((\S+)\)$} $text -> increment time pin cell] } {
      if { $section eq "" || $section eq "done" } {
        fail "pin outside a path section in the report to $endpoint: $text"
      }
      # An input port's increment is the delay of its driving cell, an output
      # port's the wire to it.
      if { $cell eq "in" } {
        set kind cell
      } elseif { $cell eq "out" } {
        set kind wire
      } elseif { [get_property [get_pins $pin] direction] eq "input" } {
        set kind wire
      } else {
        set kind cell
      }
      # The data path starts at the start point's clock pin.
      if { $section eq "launch" && $kind eq "cell" && [string first "$startpoint/" $pin] == 0 } {
        set section data
      }
      dict set parts ${section}_$kind [expr {[dict get $parts ${section}_$kind] + $increment}]
      continue
    }
    fail "unparsed line in the report to $endpoint: $text"
  }
  if { $slack eq "" || $edges != 2 } {
    fail "no slack or not two clock edges in the report to $endpoint"
  }
  if { [dict get $parts data_cell] == 0 && [dict get $parts data_wire] == 0 } {
    fail "no data path found in the report to $endpoint"
  }

  # The parts must add up to the reported slack.
  set arrival 0.0
  foreach part {launch_edge launch_cell launch_wire input data_cell data_wire} {
    set arrival [expr {$arrival + [dict get $parts $part]}]
  }
  set required 0.0
  foreach part {capture_edge capture_cell capture_wire uncertainty crpr check output} {
    set required [expr {$required + [dict get $parts $part]}]
  }
  if { abs($arrival - $required - $slack) > 0.02 } {
    fail "the parts of the path to $endpoint give [expr {$arrival - $required}], the report $slack"
  }
  return [list $startpoint $slack $parts]
}

set output [setting HOLD_OUT]
set channel [open $output w]
puts $channel [format "HOLD corner=%s source=%s worst_ps=%.2f" $corner $source [expr {[worst_slack -min] * $::scale}]]
foreach endpoint $endpoints {
  lassign [split_path $endpoint] startpoint slack parts
  set line "PATH endpoint=$endpoint startpoint=$startpoint slack_ps=[format %.2f [expr {$slack * $scale}]]"
  dict for {part value} $parts {
    append line " ${part}_ps=[format %.2f [expr {$value * $scale}]]"
  }
  puts $channel $line
}
close $channel
puts "PASS  [llength $endpoints] paths in $output"
