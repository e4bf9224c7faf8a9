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

# Clock tree targets (Beam-search decoder slice specification, section 6.4)
set spread_limit    53
set macro_limit     27
set slew_limit      60
set slew_corner     TT
set macro_pin_count 12
set macro_count     10

# CLOCK_ESTIMATE=global_routing or placement stands the tool's estimate in for
# the SPEF, for a database that has not been extracted. Every line then
# carries estimate=, and the checks clear the variable.
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : ""}]
if { $estimate ni {"" global_routing placement} } {
  puts "FAIL  setup  CLOCK_ESTIMATE=$estimate, expected global_routing or placement"
  exit 1
}
set marker [expr {$estimate eq "" ? "" : " estimate=$estimate"}]

proc say { text } {
  puts "$text$::marker"
}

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

  # Lines that every corner must give
  set expected [dict create CLOCK [llength $clocks] REGISTERS 1 MACRO $macro_pin_count SLEW 1]

  set lines    {}
  set failures 0
  set failed   {}
  foreach corner $corners {
    set log $work/clock_$corner.log
    set ::env(CLOCK_CORNER) $corner
    set status [catch { exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1 }]
    unset ::env(CLOCK_CORNER)

    set channel [open $log]
    set output [split [read $channel] "\n"]
    close $channel
    set found [dict map {kind count} $expected { expr 0 }]
    set corner_failures 0
    foreach line $output {
      set kind [lindex [split $line " "] 0]
      if { [dict exists $found $kind] && [string match "* corner=$corner *" $line] } {
        lappend lines $line
        dict incr found $kind
        puts $line
      } elseif { $kind in {PASS FAIL} } {
        puts $line
        if { $kind eq "FAIL" } {
          incr corner_failures
        }
      }
    }
    set short {}
    dict for {kind count} $expected {
      if { [dict get $found $kind] != $count } {
        lappend short "[dict get $found $kind] of $count $kind"
      }
    }
    if { [llength $short] } {
      say "FAIL  $corner  session gave [join $short {, }] lines, log in $log"
      incr corner_failures
    } elseif { $status && !$corner_failures } {
      say "FAIL  $corner  session failed without a FAIL line, log in $log"
      incr corner_failures
    }
    if { $corner_failures } {
      incr failures $corner_failures
      lappend failed $corner
    }
  }

  # Tables
  proc fields_of { line } {
    set fields [dict create]
    foreach pair [lrange [split $line " "] 1 end] {
      if { [regexp {^([a-z_]+)=(.*)$} $pair -> key value] } {
        dict set fields $key $value
      }
    }
    return $fields
  }

  proc table_of { lines kind header } {
    set rows [list $header]
    foreach line $lines {
      if { [lindex [split $line " "] 0] ne $kind } {
        continue
      }
      set fields [fields_of $line]
      set row {}
      foreach key $header {
        if { [dict exists $fields $key] } {
          lappend row [dict get $fields $key]
        } else {
          lappend row -
        }
      }
      lappend rows $row
    }
    set widths [lrepeat [llength $header] 0]
    foreach row $rows {
      set index 0
      foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
      }
    }
    set text {}
    foreach row $rows {
      set cells {}
      foreach cell $row width $widths {
        lappend cells [format "%-*s" $width $cell]
      }
      lappend text [string trimright [join $cells "  "]]
    }
    return [join $text "\n"]
  }

  set sources [dict create]
  foreach line $lines {
    set fields [fields_of $line]
    if { [dict exists $fields spef] } {
      dict set sources [dict get $fields spef] 1
    }
  }
  if { $estimate ne "" } {
    set parasitics "estimated from $estimate by the tool, not extracted"
  } else {
    set parasitics [join [dict keys $sources] ", "]
  }

  set channel [open $table w]
  puts $channel "database    $odb"
  puts $channel "parasitics  $parasitics"
  puts $channel "constraints [setting CLOCK_SDC $project/constraints/bsd_slice_func.sdc], propagated, no derate"
  puts $channel "rising edge in ps from the clock edge at the port, min the earliest early arrival,"
  puts $channel "max the latest late arrival, mean that of each sink's early and late arrival"
  puts $channel ""
  puts $channel [table_of $lines CLOCK {corner clock sinks macro_pins min_ps mean_ps max_ps skew_ps setup_skew_ps
                                       hold_skew_ps slew_ps register_slew_ps drive_ps slew_pin}]
  puts $channel ""
  puts $channel "Registers of clk (flops and latches, clock gates and macros apart), late arrival, min to max"
  puts $channel "and mean, target spread at most $spread_limit ps"
  puts $channel ""
  puts $channel [table_of $lines REGISTERS {corner registers flops latches min_ps mean_ps max_ps spread_ps
                                           earliest latest}]
  puts $channel ""
  puts $channel "Macro clock pins of clk, late arrival less the registers' mean late arrival, target within $macro_limit ps"
  puts $channel ""
  puts $channel [table_of $lines MACRO {corner pin arrival_ps register_mean_ps difference_ps}]
  puts $channel ""
  puts $channel "Register clock-pin slew over all clocks, target at most $slew_limit ps at $slew_corner"
  puts $channel ""
  puts $channel [table_of $lines SLEW {corner registers slew_ps limit_ps pin}]
  close $channel

  if { $failures } {
    say "clock report: FAIL, $failures failures at [join $failed {, }], table in $table"
    exit 1
  }
  say "clock report: PASS, [llength $lines] lines for [llength $corners] corners, table in $table"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(CLOCK_CORNER)
if { ![dict exists $corner_pvt $corner] } {
  say "FAIL  $corner  unknown corner, expected one of [dict keys $corner_pvt]"
  exit 1
}
set pvt [dict get $corner_pvt $corner]

set odb [setting CLOCK_ODB]
if { ![file exists $odb] } {
  say "FAIL  $corner  database $odb does not exist"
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
  say "FAIL  $corner  no ${pvt}_NLDM_LIB_FILES or ADDITIONAL_LIBS in [setting CLOCK_LIBRARIES]"
  exit 1
}
foreach file [dict get $libraries ${pvt}_NLDM_LIB_FILES] {
  if { ![string match *_${corner}_* [file tail $file]] } {
    say "FAIL  $corner  $file is not a $corner library"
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
  say "FAIL  $corner  no Liberty cell for [join [lsort [dict keys $missing]] {, }]"
  exit 1
}

# Parasitics
if { $estimate eq "" } {
  set stem [file rootname $odb]
  set spef [setting CLOCK_SPEF [expr {[file exists ${stem}_$corner.spef] ? "${stem}_$corner.spef" : "$stem.spef"}]]
  if { ![file exists $spef] } {
    say "FAIL  $corner  SPEF $spef does not exist"
    exit 1
  }
  read_spef $spef
  set spef_name [file tail $spef]
} else {
  set spef_name none
}

# Constraints
# Port budgets count from the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC $project/constraints/bsd_slice_func.sdc]
set_propagated_clock [all_clocks]

# Estimates take the flow's layer values. The clock wires of a placement
# estimate are taken on M5, as at the tree step.
if { $estimate ne "" } {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) [file dirname [file dirname [file dirname [lindex [dict get $libraries ADDITIONAL_LIBS] 0]]]]
  }
  source $project/flow/parasitics.tcl
  if { $estimate eq "placement" } {
    set_wire_rc -clock -layer M5
  }
  if { [catch { estimate_parasitics -$estimate } message] } {
    say "FAIL  $corner  estimate_parasitics -$estimate: $message"
    exit 1
  }
}

# Plain tree delays, so the 5% derate is taken out. Clock uncertainty is
# left in the constraints and taken out of the skew figures below.
unset_timing_derate

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if { ![regexp {time\s+1(ps|ns)} $units -> time_unit] } {
  say "FAIL  $corner  unknown time unit: [string trim $units]"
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
  say "FAIL  $corner  $message"
  exit 1
}

# ============================================================================
# Figures by clock
# ============================================================================

set failed 0
set timings [dict create]
foreach clock $clocks {
  if { [get_clocks -quiet $clock] eq "" } {
    say "FAIL  $corner  $clock  no such clock in the constraints"
    incr failed
    continue
  }
  set period [expr {[get_property [get_clocks $clock] period] * $scale}]
  set sinks [sinks_of $clock $macro_names]
  if { [dict size $sinks] == 0 } {
    say "FAIL  $corner  $clock  no sinks"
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
    say "FAIL  $corner  $clock  [llength $bare] of $net_count clock nets without parasitics from\
          [expr {$estimate eq "" ? $spef_name : "the estimate"}], among them [lrange $bare 0 3]"
    incr failed
    continue
  }

  # Early and late arrival of the rising edge at each sink. They differ by
  # the pin capacitances, which the kit gives as ranges. A fall ahead of the
  # rise means an inverted branch, whose rise comes from the falling edge.
  set flops [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set flops [get_full_name $pin] 1
  }
  set early {}
  set late {}
  set middle 0.0
  set macro_pins 0
  set pins [dict create]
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
      set kind macro
      incr macro_pins
    } else {
      set register_slew [expr {max($register_slew, $slew)}]
      if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        set kind gate
      } elseif { [dict exists $flops $name] } {
        set kind flop
      } else {
        set kind latch
      }
    }
    dict set pins $name [list $kind [expr {$rise_min * $scale}] [expr {$rise_max * $scale}] $slew]
    if { $slew > $slew_worst } {
      set slew_worst $slew
      set slew_pin $name
    }
  }
  if { [llength $bad] } {
    say "FAIL  $corner  $clock  no rising-edge arrival or slew at [llength $bad] sinks, among them [lrange $bad 0 3]"
    incr failed
    continue
  }
  if { ![dict exists $setup_skews $clock] || ![dict exists $hold_skews $clock] } {
    say "FAIL  $corner  $clock  report_clock_skew gives no setup or hold skew"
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
    say "FAIL  $corner  $clock  no arrival on the port's net"
    incr failed
    continue
  }

  set low  [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {$middle / [llength $late]}]

  # The tool's own latency report must not reach further than the sinks.
  if { ![dict exists $tool_latencies $clock] } {
    say "FAIL  $corner  $clock  report_clock_latency gives no rise latency"
    incr failed
    continue
  }
  lassign [dict get $tool_latencies $clock] tool_low tool_high
  if { $tool_low < $low - 0.01 || $tool_high > $high + 0.01 } {
    say [format "FAIL  %s  %s  sinks span %.2f to %.2f ps, report_clock_latency %.2f to %.2f ps" \
            $corner $clock $low $high $tool_low $tool_high]
    incr failed
    continue
  }

  say [format $line_format $corner $clock [llength $late] $macro_pins $low $mean $high [expr {$high - $low}] \
          [dict get $setup_skews $clock] [dict get $hold_skews $clock] $slew_worst $slew_pin $register_slew $drive \
          $spef_name]
  dict set timings $clock $pins
}

# ============================================================================
# Register spread and macro pins of clk
# ============================================================================

# Registers and macros are compared on the late arrival of the rising edge
# at the clock pin, without derate. The early arrival differs from it only
# by the kit's pin capacitance ranges, which the pessimism removal of a timed
# path takes off again. The lockup latch closes on the rising edge as well.
if { ![dict exists $timings clk] } {
  say "FAIL  $corner  register_spread  not measured, clk has no figures, target at most $spread_limit ps"
  say "FAIL  $corner  macro_offset  not measured, clk has no figures, target within $macro_limit ps"
  incr failed
} else {
  set count [dict create flop 0 latch 0]
  set low ""
  set high ""
  set middle 0.0
  set macro_pins {}
  dict for {name values} [dict get $timings clk] {
    lassign $values kind early late
    if { $kind eq "macro" } {
      lappend macro_pins $name
    }
    if { $kind ni {flop latch} } {
      continue
    }
    dict incr count $kind
    if { $low eq "" || $late < $low } {
      set low $late
      set earliest $name
    }
    if { $high eq "" || $late > $high } {
      set high $late
      set latest $name
    }
    set middle [expr {$middle + $late}]
  }

  set registers [expr {[dict get $count flop] + [dict get $count latch]}]
  if { $registers == 0 } {
    say "FAIL  $corner  register_spread  no register clock pins on clk, target at most $spread_limit ps"
    say "FAIL  $corner  macro_offset  no mean register arrival on clk, target within $macro_limit ps"
    incr failed
  } else {
    set mean [expr {$middle / $registers}]
    set spread [expr {$high - $low}]
    say [format "REGISTERS corner=%s clock=clk registers=%d flops=%d latches=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f\
                 spread_ps=%.1f limit_ps=%.1f earliest=%s latest=%s spef=%s" \
           $corner $registers [dict get $count flop] [dict get $count latch] $low $mean $high $spread \
           $spread_limit $earliest $latest $spef_name]
    set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
    say [format "%s  %s  register_spread  %.2f ps from %s at %.2f ps to %s at %.2f ps, target at most %g ps" \
           $verdict $corner $spread $earliest $low $latest $high $spread_limit]
    if { $verdict eq "FAIL" } {
      incr failed
    }

    set macros [dict create]
    foreach name $macro_pins {
      dict set macros [lindex [split $name /] 0] 1
    }
    set complete [expr {[llength $macro_pins] == $macro_pin_count && [dict size $macros] == $macro_count}]
    if { !$complete } {
      say "FAIL  $corner  macro_offset  [llength $macro_pins] clock pins on [dict size $macros] macros,\
           expected $macro_pin_count on $macro_count, target within $macro_limit ps"
      incr failed
    }
    set outside 0
    set worst ""
    foreach name [lsort $macro_pins] {
      lassign [dict get $timings clk $name] kind early late
      set difference [expr {$late - $mean}]
      say [format "MACRO corner=%s clock=clk pin=%s arrival_ps=%.1f register_mean_ps=%.1f difference_ps=%+.1f\
                   limit_ps=%.1f spef=%s" $corner $name $late $mean $difference $macro_limit $spef_name]
      if { abs($difference) > $macro_limit } {
        say [format "FAIL  %s  macro_offset  %s at %.2f ps, %+.2f ps from the mean register arrival of %.2f ps,\
                     target within %g ps" $corner $name $late $difference $mean $macro_limit]
        incr outside
      }
      if { $worst eq "" || abs($difference) > abs($worst_difference) } {
        set worst $name
        set worst_difference $difference
      }
    }
    if { $outside } {
      incr failed
    } elseif { $complete } {
      say [format "PASS  %s  macro_offset  %d pins within %g ps of the mean register arrival of %.2f ps,\
                   largest %+.2f ps at %s" $corner [llength $macro_pins] $macro_limit $mean $worst_difference $worst]
    }
  }
}

# ============================================================================
# Register slew
# ============================================================================

# Register clock pins of every clock, judged at TT alone
set slew ""
set slew_registers 0
set measured 1
foreach clock $clocks {
  if { ![dict exists $timings $clock] } {
    set measured 0
    continue
  }
  dict for {name values} [dict get $timings $clock] {
    lassign $values kind early late value
    if { $kind ni {flop latch} } {
      continue
    }
    incr slew_registers
    if { $slew eq "" || $value > $slew } {
      set slew $value
      set slew_pin $name
    }
  }
}
set judged [expr {$corner eq $slew_corner}]
if { !$measured || $slew eq "" } {
  say "FAIL  $corner  register_slew  not measured on every clock, target at most $slew_limit ps at $slew_corner"
  incr failed
} else {
  say [format "SLEW corner=%s registers=%d slew_ps=%.1f pin=%s limit_ps=%s spef=%s" $corner $slew_registers \
         $slew $slew_pin [expr {$judged ? [format %.1f $slew_limit] : "none"}] $spef_name]
  if { $judged } {
    set verdict [expr {$slew <= $slew_limit ? "PASS" : "FAIL"}]
    say [format "%s  %s  register_slew  %s at %.2f ps, target at most %g ps" $verdict $corner $slew_pin $slew $slew_limit]
    if { $verdict eq "FAIL" } {
      incr failed
    }
  }
}

exit [expr {$failed > 0}]

