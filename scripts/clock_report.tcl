# ----------------------------------------------------------------------------
# clock_report.tcl -- clock insertion delay, skew and slew by corner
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

set clocks      {clk apb_pclk tap_tck}
set corner_pvt  {SS WC TT TC FF BC}
set line_format "CLOCK corner=%s clock=%s sinks=%d macro_pins=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f\
 skew_ps=%.1f setup_skew_ps=%.1f hold_skew_ps=%.1f slew_ps=%.1f slew_pin=%s register_slew_ps=%.1f\
 drive_ps=%.1f spef=%s"

# ============================================================================
# Sessions by corner
# ============================================================================

# Without CLOCK_CORNER the script starts one session for each corner, so that
# a session holds a single corner's Liberty, and gathers their lines.
if { ![info exists ::env(CLOCK_CORNER)] } {
  set odb     [file normalize [setting CLOCK_ODB]]
  set table   [file normalize [setting CLOCK_TABLE]]
  set corners [setting CLOCK_CORNERS "SS TT FF"]
  set threads [setting CLOCK_THREADS 4]
  set work    [file dirname $table]
  file mkdir $work
  file delete -force $table

  set lines  {}
  set failed 0
  foreach corner $corners {
    set log $work/clock_$corner.log
    set ::env(CLOCK_CORNER) $corner
    set status [catch { exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1 }]
    unset ::env(CLOCK_CORNER)

    set channel [open $log]
    set output [split [read $channel] "\n"]
    close $channel
    set found 0
    foreach line $output {
      if { [string match "CLOCK *" $line] } {
        lappend lines $line
        incr found
        puts $line
      } elseif { [string match "FAIL *" $line] } {
        puts $line
      }
    }
    if { $status || $found != [llength $clocks] } {
      puts "FAIL  $corner  session ended with $found of [llength $clocks] clock lines, log in $log"
      incr failed
    }
  }

  set header {corner clock sinks macro_pins min_ps mean_ps max_ps skew_ps setup_skew_ps hold_skew_ps
              slew_ps register_slew_ps drive_ps slew_pin}
  set rows [list $header]
  foreach line $lines {
    set fields [dict create]
    foreach pair [lrange [split $line " "] 1 end] {
      if { [regexp {^([a-z_]+)=(.*)$} $pair -> key value] } {
        dict set fields $key $value
      }
    }
    set row {}
    foreach key $header {
      lappend row [dict get $fields $key]
    }
    lappend rows $row
  }
  set widths {}
  foreach column [lindex $rows 0] {
    lappend widths 0
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set channel [open $table w]
  puts $channel "database    $odb"
  puts $channel "constraints [setting CLOCK_SDC $project/constraints/bsd_slice_func.sdc], propagated, no derate"
  puts $channel "rising edge in ps from the clock edge at the port, min the earliest early arrival,"
  puts $channel "max the latest late arrival, mean that of each sink's early and late arrival"
  puts $channel ""
  foreach row $rows {
    set text {}
    foreach cell $row width $widths {
      lappend text [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $text "  "]]
  }
  close $channel

  if { $failed } {
    puts "clock report: FAIL, $failed of [llength $corners] corners, table in $table"
    exit 1
  }
  puts "clock report: [llength $lines] lines for [llength $corners] corners, table in $table"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(CLOCK_CORNER)
if { ![dict exists $corner_pvt $corner] } {
  puts "FAIL  $corner  unknown corner, expected one of [dict keys $corner_pvt]"
  exit 1
}
set pvt [dict get $corner_pvt $corner]

set odb [setting CLOCK_ODB]
if { ![file exists $odb] } {
  puts "FAIL  $corner  database $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

suppress_message STA 1212

# Libraries
# The lists are ORFS's own, printed with the design's config (NAME: files).
set libraries [dict create]
set channel [open [setting CLOCK_LIBRARIES]]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^([A-Z_]+):\s*(.*)$} $line -> name value] } {
    dict set libraries $name $value
  }
}
close $channel
if { ![dict exists $libraries ${pvt}_NLDM_LIB_FILES] || [llength [dict get $libraries ${pvt}_NLDM_LIB_FILES]] == 0
     || ![dict exists $libraries ADDITIONAL_LIBS] } {
  puts "FAIL  $corner  no ${pvt}_NLDM_LIB_FILES or ADDITIONAL_LIBS in [setting CLOCK_LIBRARIES]"
  exit 1
}
foreach file [dict get $libraries ${pvt}_NLDM_LIB_FILES] {
  if { ![string match *_${corner}_* [file tail $file]] } {
    puts "FAIL  $corner  $file is not a $corner library"
    exit 1
  }
  read_liberty $file
}
foreach file [dict get $libraries ADDITIONAL_LIBS] {
  read_liberty $file
}

set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      if { [get_lib_cells -quiet */[$master getName]] eq "" } {
        dict set missing [$master getName] 1
      }
      break
    }
  }
}
if { [dict size $missing] } {
  puts "FAIL  $corner  no Liberty cell for [join [lsort [dict keys $missing]] {, }]"
  exit 1
}

# Parasitics
set stem [file rootname $odb]
set spef [setting CLOCK_SPEF [expr {[file exists ${stem}_$corner.spef] ? "${stem}_$corner.spef" : "$stem.spef"}]]
if { ![file exists $spef] } {
  puts "FAIL  $corner  SPEF $spef does not exist"
  exit 1
}
read_spef $spef

# Constraints
# Port budgets count from the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC $project/constraints/bsd_slice_func.sdc]
set_propagated_clock [all_clocks]

# Plain tree delays, so the 5% derate is taken out. Clock uncertainty is
# left in the constraints and taken out of the skew figures below.
unset_timing_derate

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if { ![regexp {time\s+1(ps|ns)} $units -> time_unit] } {
  puts "FAIL  $corner  unknown time unit: [string trim $units]"
  exit 1
}
set scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]
report_wns > /dev/null

# ============================================================================
# Sinks
# ============================================================================

# Register and macro clock pins by clock. all_registers leaves out the clock
# gates, which pass the clock on to registers of their own.
set macro_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_names [$inst getName]
  }
}

proc sinks_of { clock macro_names } {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  # A register file's write clock is no register clock to the tool, so every
  # macro input that carries the clock counts.
  foreach name $macro_names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      foreach pin_clock [get_property $pin clocks] {
        if { [get_full_name $pin_clock] eq $clock } {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }
  return $sinks
}

# ============================================================================
# Parasitics on the clock nets
# ============================================================================

# Every net from the clock port to a sink must carry parasitics. The drivers
# of those nets are collected back from the sinks and looked for in the
# tool's list of unannotated drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set name [string map {\\ ""} [string trim $line]]
  if { $name ne "" && ![string match "Found *" $name] } {
    dict set unannotated $name 1
  }
}

proc clock_drivers { sinks } {
  set drivers [dict create]
  set nets [dict create]
  set queue {}
  foreach pin [dict values $sinks] {
    lappend queue [get_nets -of_objects $pin]
  }
  while { [llength $queue] } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { $net eq "" || [dict exists $nets [get_full_name $net]] } {
      continue
    }
    dict set nets [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
      dict set drivers [get_full_name $port] 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] 1
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
        if { [llength [get_property $input clocks]] } {
          lappend queue [get_nets -of_objects $input]
        }
      }
    }
  }
  return [list [dict keys $drivers] [dict size $nets]]
}

# ============================================================================
# Skew on timed paths
# ============================================================================

# report_clock_skew -clocks fails in this OpenROAD build (it reads a variable
# that it never sets), so every clock is reported at once and the report is
# split by clock. Each figure is the source less the target latency plus
# CRPR, so the printed total must equal that sum plus the uncertainty.
proc timed_skews { check scale } {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 3
  set report [sta::redirect_string_end]
  puts $report
  set skews [dict create]
  set clock ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if { [regexp {^Clock (\S+)$} $line -> clock] } {
      set parts [dict create]
    } elseif { $clock ne "" && [regexp {^(-?[0-9.]+) (source latency|target latency|clock uncertainty|CRPR)} $line -> value part] } {
      dict set parts $part $value
    } elseif { $clock ne "" && [regexp "^(-?\[0-9.\]+) $check skew\$" $line -> total] } {
      if { [dict size $parts] != 4 } {
        return -code error "$check skew of $clock has [dict size $parts] of 4 parts"
      }
      set skew [expr {[dict get $parts "source latency"] + [dict get $parts "target latency"] + [dict get $parts CRPR]}]
      if { abs($skew + [dict get $parts "clock uncertainty"] - $total) > 0.002 } {
        return -code error "$check skew of $clock does not add up: $line"
      }
      dict set skews $clock [expr {$skew * $scale}]
      set clock ""
    }
  }
  return $skews
}

# Rise latencies by clock, the earliest and the latest
proc tool_latencies { scale } {
  sta::redirect_string_begin
  report_clock_latency -digits 3
  set report [sta::redirect_string_end]
  set latencies [dict create]
  set clock ""
  set edge ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if { [regexp {^Clock (\S+)$} $line -> clock] } {
      set edge ""
    } elseif { [regexp {^(rise|fall) -> } $line -> edge] } {
    } elseif { $edge eq "rise" && [regexp {^(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high] } {
      dict set latencies $clock [list [expr {$low * $scale}] [expr {$high * $scale}]]
    }
  }
  return $latencies
}
set tool_latencies [tool_latencies $scale]

if { [catch { set setup_skews [timed_skews setup $scale] } message]
     || [catch { set hold_skews [timed_skews hold $scale] } message] } {
  puts "FAIL  $corner  $message"
  exit 1
}

# ============================================================================
# Figures by clock
# ============================================================================

set failed 0
foreach clock $clocks {
  if { [get_clocks -quiet $clock] eq "" } {
    puts "FAIL  $corner  $clock  no such clock in the constraints"
    incr failed
    continue
  }
  set period [expr {[get_property [get_clocks $clock] period] * $scale}]
  set sinks [sinks_of $clock $macro_names]
  if { [dict size $sinks] == 0 } {
    puts "FAIL  $corner  $clock  no sinks"
    incr failed
    continue
  }

  lassign [clock_drivers $sinks] drivers net_count
  set bare {}
  foreach driver $drivers {
    if { [dict exists $unannotated $driver] } {
      lappend bare $driver
    }
  }
  if { [llength $bare] } {
    puts "FAIL  $corner  $clock  [llength $bare] of $net_count clock nets without parasitics from\
          [file tail $spef], among them [lrange $bare 0 3]"
    incr failed
    continue
  }

  # Early and late arrival of the rising edge at each sink. They differ by
  # the pin capacitances, which the kit gives as ranges. A fall ahead of the
  # rise means an inverted branch, whose rise comes from the falling edge.
  set early {}
  set late {}
  set middle 0.0
  set macro_pins 0
  set slew_worst -1.0
  set slew_pin ""
  set register_slew -1.0
  set bad {}
  dict for {name pin} $sinks {
    set values [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                  [get_property $pin arrival_max_fall] [get_property $pin slew_max_rise] \
                  [get_property $pin slew_max_fall]]
    set numeric 1
    foreach value $values {
      set numeric [expr {$numeric && [string is double -strict $value]}]
    }
    if { !$numeric } {
      lappend bad $name
      continue
    }
    lassign $values rise_min rise_max fall_max slew_rise slew_fall
    if { $rise_max >= $fall_max || $rise_max * $scale >= $period / 2 } {
      lappend bad $name
      continue
    }
    lappend early [expr {$rise_min * $scale}]
    lappend late [expr {$rise_max * $scale}]
    set middle [expr {$middle + ($rise_min + $rise_max) * $scale / 2}]
    set slew [expr {max($slew_rise, $slew_fall) * $scale}]
    if { [lindex [split $name /] 0] in $macro_names } {
      incr macro_pins
    } else {
      set register_slew [expr {max($register_slew, $slew)}]
    }
    if { $slew > $slew_worst } {
      set slew_worst $slew
      set slew_pin $name
    }
  }
  if { [llength $bad] } {
    puts "FAIL  $corner  $clock  no rising-edge arrival or slew at [llength $bad] sinks, among them [lrange $bad 0 3]"
    incr failed
    continue
  }
  if { ![dict exists $setup_skews $clock] || ![dict exists $hold_skews $clock] } {
    puts "FAIL  $corner  $clock  report_clock_skew gives no setup or hold skew"
    incr failed
    continue
  }

  # The constraints drive every input port through a BUFx4, whose delay
  # lands on the port's net. It is given apart so that it can be taken off.
  set drive ""
  set port_net [[$block findBTerm $clock] getNet]
  foreach load [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==input"] {
    set arrival [get_property $load arrival_max_rise]
    if { [string is double -strict $arrival] && ($drive eq "" || $arrival * $scale < $drive) } {
      set drive [expr {$arrival * $scale}]
    }
  }
  if { $drive eq "" } {
    puts "FAIL  $corner  $clock  no arrival on the port's net"
    incr failed
    continue
  }

  set low  [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {$middle / [llength $late]}]

  # The tool's own latency report must not reach further than the sinks.
  if { ![dict exists $tool_latencies $clock] } {
    puts "FAIL  $corner  $clock  report_clock_latency gives no rise latency"
    incr failed
    continue
  }
  lassign [dict get $tool_latencies $clock] tool_low tool_high
  if { $tool_low < $low - 0.01 || $tool_high > $high + 0.01 } {
    puts [format "FAIL  %s  %s  sinks span %.2f to %.2f ps, report_clock_latency %.2f to %.2f ps" \
            $corner $clock $low $high $tool_low $tool_high]
    incr failed
    continue
  }

  puts [format $line_format $corner $clock [llength $late] $macro_pins $low $mean $high [expr {$high - $low}] \
          [dict get $setup_skews $clock] [dict get $hold_skews $clock] $slew_worst $slew_pin $register_slew $drive \
          [file tail $spef]]
}

exit [expr {$failed > 0}]
