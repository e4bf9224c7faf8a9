# ----------------------------------------------------------------------------
# macro_whatif.tcl -- macro paths at the kit's corner ratios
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

proc fields { line } {
  set found [dict create]
  foreach pair [lrange [split $line " "] 1 end] {
    if { [regexp {^([a-z_]+)=(.*)$} $pair -> key value] } {
      dict set found $key $value
    }
  }
  return $found
}

# ============================================================================
# Sessions by corner
# ============================================================================

# Without WHATIF_CORNER the script derives the ratios, starts one session
# for each corner and gathers their lines.
if { ![info exists ::env(WHATIF_CORNER)] } {
  set odb       [file normalize [setting WHATIF_ODB]]
  set libraries [file normalize [setting WHATIF_LIBRARIES]]
  set table     [file normalize [setting WHATIF_REPORT]]
  set threads   [setting WHATIF_THREADS 4]
  set work      [file dirname $table]
  file mkdir $work
  file delete -force $table

  foreach path [list $odb $libraries] {
    if { ![file exists $path] } {
      puts "FAIL  setup  $path does not exist"
      exit 1
    }
  }
  if { [info exists ::env(WHATIF_SPEF)] && $::env(WHATIF_SPEF) ne "" } {
    set parasitics spef:[file tail $::env(WHATIF_SPEF)]
    if { ![file exists $::env(WHATIF_SPEF)] } {
      puts "FAIL  setup  SPEF $::env(WHATIF_SPEF) does not exist"
      exit 1
    }
  } elseif { [setting WHATIF_ESTIMATE none] eq "global_route" } {
    set parasitics global_route_estimate
  } else {
    puts "FAIL  setup  no WHATIF_SPEF, and WHATIF_ESTIMATE is not global_route"
    exit 1
  }

  # Ratios
  # The SEQ Liberty of the slow list names the folder that holds all three
  # corners of the kit flops.
  set channel [open $libraries]
  set listed [read $channel]
  close $channel
  set seq [lindex [regexp -inline {\S*/asap7sc7p5t_SEQ_LVT_SS_nldm_\S+\.lib} $listed] 0]
  if { $seq eq "" } {
    puts "FAIL  setup  no LVT SEQ Liberty for SS in $libraries"
    exit 1
  }
  set ratio_script [file join [file dirname $script] macro_whatif_ratios.py]
  if { [catch { exec python3 $ratio_script --liberty-dir [file dirname $seq] } output] } {
    puts $output
    puts "FAIL  ratios  $ratio_script did not finish"
    exit 1
  }
  set ratios [dict create]
  set flop_lines {}
  foreach line [split $output "\n"] {
    if { [string match "RATIO *" $line] } {
      set values [fields $line]
      dict set ratios [dict get $values corner] $values
    } elseif { [string match "FLOP *" $line] || [string match "POINT *" $line] } {
      lappend flop_lines $line
    }
    if { [regexp {^(RATIO|FLOP|POINT) } $line] } {
      puts $line
    }
  }
  foreach {corner check} {SS setup FF hold} {
    if { ![dict exists $ratios $corner delay] || ![dict exists $ratios $corner $check]
         || ![string is double -strict [dict get $ratios $corner delay]]
         || ![string is double -strict [dict get $ratios $corner $check]] } {
      puts "FAIL  ratios  no $corner delay and $check ratio in the output of $ratio_script"
      exit 1
    }
  }

  set lines  {}
  set failed 0
  foreach {corner check} {SS setup FF hold} {
    set log $work/macro_whatif_$corner.log
    set ::env(WHATIF_CORNER)      $corner
    set ::env(WHATIF_PARASITICS)  $parasitics
    set ::env(WHATIF_DELAY_RATIO) [dict get $ratios $corner delay]
    set ::env(WHATIF_CHECK_RATIO) [dict get $ratios $corner $check]
    set status [catch { exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1 }]
    unset ::env(WHATIF_CORNER)

    set channel [open $log]
    set output [split [read $channel] "\n"]
    close $channel
    set found 0
    set ended 0
    foreach line $output {
      if { [regexp {^(PATH|WORST|VERIFY|MACROS) } $line] } {
        lappend lines $line
        incr found
        puts $line
      } elseif { [string match "FAIL *" $line] } {
        puts $line
      } elseif { [string match "END *" $line] } {
        set ended 1
      }
    }
    if { $status || !$ended || $found == 0 } {
      puts "FAIL  $corner  session ended without its closing line, log in $log"
      incr failed
    }
  }
  if { $failed } {
    puts "macro what-if: FAIL, $failed of 2 sessions, logs in $work"
    exit 1
  }

  # ==========================================================================
  # Report
  # ==========================================================================

  proc columns { channel rows } {
    set widths {}
    foreach cell [lindex $rows 0] {
      lappend widths 0
    }
    foreach row $rows {
      set index 0
      foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
      }
    }
    foreach row $rows {
      set text {}
      foreach cell $row width $widths {
        lappend text [format "%-*s" $width $cell]
      }
      puts $channel [string trimright [join $text "  "]]
    }
    puts $channel ""
  }

  set worst [dict create]
  set paths {}
  set checks {}
  foreach line $lines {
    set values [fields $line]
    switch [lindex [split $line " "] 0] {
      WORST {
        dict set worst [list [dict get $values corner] [dict get $values kind] [dict get $values macro]] \
          [dict get $values derate] $values
      }
      PATH {
        if { [dict get $values derate] eq "whatif" } {
          lappend paths $values
        }
      }
      VERIFY {
        lappend checks $values
      }
    }
  }

  set channel [open $table w]
  puts $channel "database     $odb"
  puts $channel "parasitics   $parasitics"
  puts $channel "constraints  [setting WHATIF_SDC $project/constraints/bsd_slice_func.sdc], propagated"
  puts $channel "slack in ps, SS setup and FF hold, project derates against the macro arcs and checks"
  puts $channel "scaled by the kit flop ratios, exposure = what-if less project"
  puts $channel ""

  set rows [list {corner delay_ratio check_ratio}]
  foreach {corner check} {SS setup FF hold} {
    lappend rows [list $corner [dict get $ratios $corner delay] "[dict get $ratios $corner $check] ($check)"]
  }
  columns $channel $rows
  foreach line $flop_lines {
    puts $channel $line
  }
  puts $channel ""

  set rows [list {corner check figure pin raw_ps project_ps whatif_ps whatif_factor parasitics}]
  foreach values $checks {
    lappend rows [list [dict get $values corner] [dict get $values check] [dict get $values figure] \
                    [dict get $values pin] [dict get $values raw_ps] [dict get $values project_ps] \
                    [dict get $values whatif_ps] [dict get $values measured] [dict get $values parasitics]]
  }
  columns $channel $rows

  set rows [list {corner kind macro cell project_ps whatif_ps exposure_ps project_failing whatif_failing parasitics}]
  foreach key [lsort [dict keys $worst]] {
    lassign $key corner kind macro
    set pair [dict get $worst $key]
    if { ![dict exists $pair project] || ![dict exists $pair whatif] } {
      puts "FAIL  report  $corner $kind $macro lacks the project or the what-if figure"
      exit 1
    }
    set project_slack [dict get $pair project slack_ps]
    set whatif_slack  [dict get $pair whatif slack_ps]
    lappend rows [list $corner $kind $macro [dict get $pair whatif cell] $project_slack $whatif_slack \
                    [format %.1f [expr {$whatif_slack - $project_slack}]] [dict get $pair project failing] \
                    [dict get $pair whatif failing] [dict get $pair whatif parasitics]]
  }
  columns $channel $rows

  set rows {}
  foreach values $paths {
    lappend rows [list [dict get $values corner] [dict get $values kind] [dict get $values macro] \
                    [dict get $values rank] [dict get $values slack_ps] [dict get $values start] \
                    [dict get $values end] [dict get $values parasitics]]
  }
  set rows [lsort -index 3 -integer $rows]
  foreach index {2 1 0} {
    set rows [lsort -index $index $rows]
  }
  set rows [linsert $rows 0 {corner kind macro rank slack_ps start end parasitics}]
  columns $channel $rows

  # Worst of all macros by corner and kind
  foreach {corner kind} {SS read SS write FF read FF write} {
    set chosen {}
    dict for {key pair} $worst {
      if { [lrange $key 0 1] eq [list $corner $kind]
           && ($chosen eq "" || [dict get $pair whatif slack_ps] < [dict get $chosen whatif slack_ps]) } {
        set chosen $pair
      }
    }
    if { $chosen eq "" } {
      puts "FAIL  report  no $kind path at $corner"
      exit 1
    }
    set line "SUMMARY corner=$corner kind=$kind macro=[dict get $chosen whatif macro]\
          project_ps=[dict get $chosen project slack_ps] whatif_ps=[dict get $chosen whatif slack_ps]\
          whatif_failing=[dict get $chosen whatif failing]\
          start=[dict get $chosen whatif start] end=[dict get $chosen whatif end]\
          parasitics=[dict get $chosen whatif parasitics]"
    puts $line
    puts $channel $line
  }
  close $channel

  puts "macro what-if: [dict size $worst] macro figures from 2 sessions, $parasitics, report in $table"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner_pvt  {SS {WC setup max} FF {BC hold min}}
set corner      $::env(WHATIF_CORNER)
if { ![dict exists $corner_pvt $corner] } {
  puts "FAIL  $corner  unknown corner, expected one of [dict keys $corner_pvt]"
  exit 1
}
lassign [dict get $corner_pvt $corner] pvt check side
set parasitics  [setting WHATIF_PARASITICS]
set delay_ratio [setting WHATIF_DELAY_RATIO]
set check_ratio [setting WHATIF_CHECK_RATIO]
set path_count  [setting WHATIF_PATHS 3]
puts "SESSION corner=$corner check=$check parasitics=$parasitics delay_ratio=$delay_ratio check_ratio=$check_ratio"

set odb [setting WHATIF_ODB]
if { ![file exists $odb] } {
  puts "FAIL  $corner  database $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

suppress_message STA 1212

# Libraries
# The lists are ORFS's own, printed with the design's config (NAME: files).
# A session holds one corner only, because with several corners loaded the
# fast scene was given slow delays.
set libraries [dict create]
set channel [open [setting WHATIF_LIBRARIES]]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^([A-Z_]+):\s*(.*)$} $line -> name value] } {
    dict set libraries $name $value
  }
}
close $channel
if { ![dict exists $libraries ${pvt}_NLDM_LIB_FILES] || [llength [dict get $libraries ${pvt}_NLDM_LIB_FILES]] == 0
     || ![dict exists $libraries ADDITIONAL_LIBS] } {
  puts "FAIL  $corner  no ${pvt}_NLDM_LIB_FILES or ADDITIONAL_LIBS in [setting WHATIF_LIBRARIES]"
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
set macro_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros [$inst getName]
    if { [$master getName] ni $macro_cells } {
      lappend macro_cells [$master getName]
    }
  }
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
if { [llength $macros] == 0 } {
  puts "FAIL  $corner  the database holds no macro"
  exit 1
}
set macros [lsort $macros]
puts "MACROS corner=$corner count=[llength $macros] cells=[join [lsort $macro_cells] ,] parasitics=$parasitics"

# Parasitics
# Development runs take global-route estimates, and every line says so.
if { [string match spef:* $parasitics] } {
  read_spef [setting WHATIF_SPEF]

  # A driver without parasitics is accepted only when it drives nothing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set term [$block findBTerm $name]
    if { $term eq "NULL" } {
      set term [$block findITerm $name]
    }
    set loads 0
    if { $term ne "NULL" && [$term getNet] ne "NULL" } {
      foreach iterm [[$term getNet] getITerms] {
        incr loads [$iterm isInputSignal]
      }
      foreach bterm [[$term getNet] getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      }
    }
    if { $term eq "NULL" || $loads } {
      lappend bare $name
    }
  }
  if { [llength $bare] } {
    puts "FAIL  $corner  [llength $bare] loaded drivers lack parasitics in [setting WHATIF_SPEF],\
          among them [join [lrange $bare 0 4] {, }]"
    exit 1
  }
} elseif { $parasitics eq "global_route_estimate" } {
  if { ![grt::have_routes] } {
    puts "FAIL  $corner  $odb holds no global routes to estimate from"
    exit 1
  }
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR]
  source $project/flow/parasitics.tcl
  estimate_parasitics -global_routing
} else {
  puts "FAIL  $corner  unknown parasitics $parasitics"
  exit 1
}

# Constraints
set ::clock_tree_built 1
read_sdc [setting WHATIF_SDC $project/constraints/bsd_slice_func.sdc]
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if { ![regexp {time\s+1(ps|ns)} $units -> time_unit] } {
  puts "FAIL  $corner  unknown time unit: [string trim $units]"
  exit 1
}
set report_scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]

# ============================================================================
# Macro pins
# ============================================================================

report_wns > /dev/null

# A register file has a read and a write clock, so every macro input that
# carries a clock is a clock pin, and every other input is a data pin.
set clock_pins [dict create]
set data_pins  [dict create]
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction==input"] {
    if { [llength [get_property $pin clocks]] } {
      dict lappend clock_pins $macro $pin
    } else {
      dict lappend data_pins $macro $pin
    }
  }
  if { ![dict exists $clock_pins $macro] || ![dict exists $data_pins $macro] } {
    puts "FAIL  $corner  $macro has no clocked input or no data input"
    exit 1
  }
}

# ============================================================================
# Worst paths
# ============================================================================

proc ps { seconds } {
  if { ![string is double -strict $seconds] || abs($seconds) > 1e-6 } {
    return -code error "no finite time: $seconds"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Path ends of one macro and kind, one for each end point
proc macro_ends { macro kind count args } {
  global side clock_pins data_pins
  if { $kind eq "read" } {
    set selection [list -from [dict get $clock_pins $macro]]
  } else {
    set selection [list -to [dict get $data_pins $macro]]
  }
  return [find_timing_paths {*}$selection -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc failing_ends { macro kind } {
  set ends [dict create]
  foreach path_end [macro_ends $macro $kind 100000 -slack_max 0.0] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  return [dict size $ends]
}

# Slack, start and end of the worst paths. The path ends are read at once,
# because the next search frees them.
proc worst_ends { macro kind } {
  global path_count
  set ends {}
  set seen [dict create]
  foreach path_end [macro_ends $macro $kind [expr {4 * $path_count}]] {
    set end [get_full_name [get_property $path_end endpoint]]
    if { [dict exists $seen $end] } {
      continue
    }
    dict set seen $end 1
    lappend ends [list [$path_end slack] [get_full_name [get_property $path_end startpoint]] $end]
  }
  return [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
}

proc report_paths { derate } {
  global corner check macros parasitics
  set kept [dict create]
  foreach macro $macros {
    set cell [get_property [get_cells $macro] ref_name]
    foreach kind {read write} {
      set ends [worst_ends $macro $kind]
      if { [llength $ends] == 0 } {
        return -code error "$macro has no $kind path at $check"
      }
      set rank 0
      set failing [failing_ends $macro $kind]
      foreach entry $ends {
        lassign $entry slack start end
        incr rank
        puts "PATH corner=$corner check=$check derate=$derate kind=$kind macro=$macro cell=$cell rank=$rank\
              slack_ps=[ps $slack] start=$start end=$end parasitics=$parasitics"
        if { $rank == 1 } {
          puts "WORST corner=$corner check=$check derate=$derate kind=$kind macro=$macro cell=$cell\
                slack_ps=[ps $slack] failing=$failing start=$start end=$end\
                parasitics=$parasitics"
          dict set kept $macro $kind [list $start $end $slack]
        }
      }
    }
  }
  return $kept
}

# ============================================================================
# Derates
# ============================================================================

# Both -early and -late take the corner's ratio. OpenSTA scales a setup
# check by the -late and a hold check by the -early check derate, and a
# session reports one of the two only.
proc macro_derate { delay check } {
  foreach cell $::macro_cells {
    set lib_cells [get_lib_cells */$cell]
    set_timing_derate -early $delay -cell_delay $lib_cells
    set_timing_derate -late  $delay -cell_delay $lib_cells
    set_timing_derate -early $check -cell_check $lib_cells
    set_timing_derate -late  $check -cell_check $lib_cells
  }
}

# Increment of the macro's output arc on a read path and of the library
# check on a write path, read from the expanded report
proc path_figures { read write } {
  global side check report_scale
  lassign $read start end
  set macro [get_full_name [get_cells -of_objects [get_pins $start]]]
  sta::redirect_string_begin
  report_checks -from [get_pins $start] -to [get_pins $end] -path_delay $side \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set reports $text
  set arc ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(\S+\)} $line -> delay pin] } {
      if { [string match $macro/* $pin] && [get_property [get_pins $pin] direction] eq "output" } {
        set arc [expr {$delay * $report_scale}]
        set arc_pin $pin
        break
      }
    }
  }
  if { $arc eq "" } {
    return -code error "no output arc of $macro in the report of $start to $end:\n$text"
  }

  lassign $write start end
  sta::redirect_string_begin
  report_checks -from [get_pins $start] -to [get_pins $end] -path_delay $side \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  append reports $text
  set margin ""
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $check time" $line -> value] } {
      set margin [expr {abs($value) * $report_scale}]
    }
  }
  if { $margin eq "" } {
    return -code error "no library $check time in the report of $start to $end:\n$text"
  }
  return [list $arc_pin $arc $end $margin $reports]
}

# ============================================================================
# Project, typical and what-if timing
# ============================================================================

if { [catch {
  set project_worst [report_paths project]

  # The worst read and write path under the project's derates are reported
  # three times: as constrained, with the macros at their typical values,
  # and with the what-if ratios.
  set first   [lindex $macros 0]
  set read    [dict get $project_worst $first read]
  set write   [dict get $project_worst $first write]
  foreach macro $macros {
    foreach kind {read write} {
      set candidate [dict get $project_worst $macro $kind]
      if { [lindex $candidate 2] < [lindex [set $kind] 2] } {
        set $kind $candidate
      }
    }
  }
  set project_figures [path_figures $read $write]
  macro_derate 1.0 1.0
  set raw_figures [path_figures $read $write]
  macro_derate $delay_ratio $check_ratio
  set whatif_figures [path_figures $read $write]
  puts "REPORT BEGIN what-if read and write path, full_clock_expanded"
  puts [lindex $whatif_figures 4]
  puts "REPORT END"

  set failed 0
  foreach {figure index pin_index ratio} [list arc_delay 1 0 $delay_ratio "$check\_check" 3 2 $check_ratio] {
    set raw     [lindex $raw_figures $index]
    set derated [lindex $project_figures $index]
    set whatif  [lindex $whatif_figures $index]
    if { $raw <= 0.0 } {
      puts "FAIL  $corner  $figure of [lindex $raw_figures $pin_index] is $raw ps at typical"
      incr failed
      continue
    }
    set measured [expr {$whatif / $raw}]
    set verdict [expr {abs($whatif - $raw * $ratio) <= 0.002 * $report_scale + 0.001 ? "PASS" : "FAIL"}]
    puts "VERIFY corner=$corner check=$check figure=$figure pin=[lindex $raw_figures $pin_index]\
          raw_ps=[format %.3f $raw] project_ps=[format %.3f $derated] whatif_ps=[format %.3f $whatif]\
          ratio=$ratio measured=[format %.4f $measured] project_factor=[format %.4f [expr {$derated / $raw}]]\
          verdict=$verdict parasitics=$parasitics"
    if { $verdict ne "PASS" } {
      puts "FAIL  $corner  $figure scales by [format %.4f $measured], not by $ratio"
      incr failed
    }
  }
  if { $failed } {
    exit 1
  }

  report_paths whatif
} message] } {
  puts "FAIL  $corner  $message"
  exit 1
}

puts "END corner=$corner"
