# ----------------------------------------------------------------------------
# scan_enable.tcl -- scan_en insertion delay and shift timing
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

set corner_pvt  {SS WC TT TC FF BC}
set line_format "SCAN_EN corner=%s pins=%d flops=%d gates=%d min_ps=%.1f max_ps=%.1f setup_slack_ps=%.1f\
 hold_slack_ps=%.1f period_ps=%.1f budget_ps=%.1f gap_ps=%.1f latest=%s spef=%s"

# ============================================================================
# Sessions by corner
# ============================================================================

# Each corner is timed in a session of its own, which holds only that
# corner's Liberty.
if { ![info exists ::env(SCAN_EN_CORNER)] } {
  set table   [file normalize [setting SCAN_EN_TABLE]]
  set corners [setting SCAN_EN_CORNERS "SS TT FF"]
  set threads [setting SCAN_EN_THREADS 4]
  set work    [file dirname $table]
  file mkdir $work
  file delete -force $table

  set lines {}
  set failures 0
  foreach corner $corners {
    set log $work/scan_enable_$corner.log
    set ::env(SCAN_EN_CORNER) $corner
    set status [catch { exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1 }]
    unset ::env(SCAN_EN_CORNER)

    set channel [open $log]
    set found 0
    foreach line [split [read $channel] "\n"] {
      if { [string match "SCAN_EN corner=$corner *" $line] } {
        lappend lines $line
        incr found
        puts $line
      } elseif { [string match "FAIL *" $line] } {
        puts $line
        incr failures
      }
    }
    close $channel
    if { $found != 1 } {
      puts "FAIL  $corner  session gave $found SCAN_EN lines, log in $log"
      incr failures
    } elseif { $status } {
      puts "FAIL  $corner  session failed, log in $log"
      incr failures
    }
  }

  set channel [open $table w]
  puts $channel "database     [setting SCAN_EN_ODB]"
  puts $channel "constraints  [setting SCAN_EN_SDC $project/constraints/bsd_slice_shift.sdc]"
  puts $channel "scan_en from the port to the SE pins of the scan flops and clock gates, in ps;"
  puts $channel "gap_ps is the shift period less the worst setup slack from scan_en"
  puts $channel ""
  foreach line $lines {
    puts $channel $line
  }
  close $channel

  if { $failures } {
    puts "scan enable: FAIL, $failures failures, table in $table"
    exit 1
  }
  puts "scan enable: PASS, [llength $lines] corners, table in $table"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(SCAN_EN_CORNER)
if { ![dict exists $corner_pvt $corner] } {
  puts "FAIL  $corner  unknown corner"
  exit 1
}
set pvt [dict get $corner_pvt $corner]

set odb [setting SCAN_EN_ODB]
if { ![file exists $odb] } {
  puts "FAIL  $corner  database $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

suppress_message STA 1212

# Libraries
set libraries [dict create]
set channel [open [setting SCAN_EN_LIBRARIES]]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^([A-Z_]+):\s*(.*)$} $line -> name value] } {
    dict set libraries $name $value
  }
}
close $channel
if { ![dict exists $libraries ${pvt}_NLDM_LIB_FILES] || [llength [dict get $libraries ${pvt}_NLDM_LIB_FILES]] == 0
     || ![dict exists $libraries ADDITIONAL_LIBS] } {
  puts "FAIL  $corner  no ${pvt}_NLDM_LIB_FILES or ADDITIONAL_LIBS in [setting SCAN_EN_LIBRARIES]"
  exit 1
}
foreach file [concat [dict get $libraries ${pvt}_NLDM_LIB_FILES] [dict get $libraries ADDITIONAL_LIBS]] {
  read_liberty $file
}

# Parasitics
set stem [file rootname $odb]
set spef [setting SCAN_EN_SPEF [expr {[file exists ${stem}_$corner.spef] ? "${stem}_$corner.spef" : "$stem.spef"}]]
if { ![file exists $spef] } {
  puts "FAIL  $corner  SPEF $spef does not exist"
  exit 1
}
read_spef $spef

# Constraints
set ::clock_tree_built 1
read_sdc [setting SCAN_EN_SDC $project/constraints/bsd_slice_shift.sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Insertion delay
# ============================================================================

# Counted from the input pins on the port's net, so that the tester's
# budget and the driving cell stay out of the figure
# Arrivals are read as properties, which the timer does not update by itself.
report_wns > /dev/null

set port [get_ports scan_en]
set port_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
if { [llength $port_loads] == 0 } {
  puts "FAIL  $corner  scan_en drives no pin"
  exit 1
}
set port_arrival ""
set port_early ""
foreach pin $port_loads {
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { abs($late) > 1e6 || abs($early) > 1e6 } {
      continue
    }
    if { $port_arrival eq "" || $late > $port_arrival } {
      set port_arrival $late
    }
    if { $port_early eq "" || $early < $port_early } {
      set port_early $early
    }
  }
}

set pins 0
set flops 0
set gates 0
set earliest ""
set latest ""
set latest_pin ""
foreach pin [get_pins -hierarchical */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match SDF* $master] } {
    incr flops
  } elseif { [string match ICG* $master] } {
    incr gates
  } else {
    continue
  }
  incr pins
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { abs($late) > 1e6 || abs($early) > 1e6 } {
      continue
    }
    set late  [expr { $late - $port_arrival }]
    set early [expr { $early - $port_early }]
    if { $latest eq "" || $late > $latest } {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if { $earliest eq "" || $early < $earliest } {
      set earliest $early
    }
  }
}
if { $flops == 0 || $gates == 0 || $latest eq "" } {
  puts "FAIL  $corner  found $flops scan flops and $gates clock gates on scan_en"
  exit 1
}

# ============================================================================
# Shift timing from scan_en
# ============================================================================

# A later find_timing_paths frees the path ends of an earlier one, so each
# set is read before the next is found.
proc worst_path_slack { kind } {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set setup_slack [worst_path_slack max]
set hold_slack  [worst_path_slack min]
if { $setup_slack eq "" || $hold_slack eq "" } {
  puts "FAIL  $corner  no timed path from scan_en"
  exit 1
}

# The shift check lets scan_en change up to the scan budget after a shift
# edge and settle before the next one. A capture must leave the same time
# after its last shift edge before the launch edge.
set period [get_property [get_clocks clk] period]
set budget [expr { 0.4 * $period }]
set gap    [expr { $period - $setup_slack }]

if { $setup_slack < 0 } {
  puts [format "FAIL  %s  scan_en setup slack %.1f ps in shift" $corner $setup_slack]
}
if { $hold_slack < 0 } {
  puts [format "FAIL  %s  scan_en hold slack %.1f ps in shift" $corner $hold_slack]
}
puts [format $line_format $corner $pins $flops $gates $earliest $latest $setup_slack $hold_slack \
  $period $budget $gap $latest_pin [file tail $spef]]
