# ----------------------------------------------------------------------------
# handoff_timing.tcl -- flat timing of the hand-off netlist
# ----------------------------------------------------------------------------

source $::env(HANDOFF_SETTINGS)

set task   $::env(HANDOFF_TIMING_TASK)
set output $::env(HANDOFF_OUTPUT)

suppress_message STA 1212

# ============================================================================
# Stand-alone constraints
# ============================================================================

# SDC and object queries that a delivered file may use. Any other command,
# a variable, or an argument that names a file fails the file.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
  get_ports group_path list set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
  set_max_delay set_max_fanout set_max_transition set_min_delay set_min_pulse_width
  set_multicycle_path set_output_delay set_port_fanout_number set_propagated_clock set_sense
  set_timing_derate set_units
}

proc sdc_word { name args } {
  foreach word $args {
    if { [regexp {^(/|~|\.\.?/)} $word] } {
      error "$name names a file: $word"
    }
  }
  dict incr ::sdc_counts $name
  return "<$name>"
}

# Runs the file in an interpreter that holds nothing but recording stubs of
# the SDC commands, so that nothing outside the file can be reached.
proc check_standalone { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set child [interp create -safe]
  $child eval { foreach name [info globals] { unset $name } }
  foreach name [$child eval { info commands }] {
    $child hide $name
  }
  foreach name $::sdc_commands {
    interp alias $child $name {} sdc_word $name
  }

  set ::sdc_counts {}
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if { $command eq "" } {
      set first $number
    }
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [catch { $child eval $command } message] } {
      interp delete $child
      puts "FAIL  [file tail $path] stand-alone  line $first: $message"
      return 0
    }
    set command ""
  }
  interp delete $child
  if { [string trim $command] ne "" } {
    puts "FAIL  [file tail $path] stand-alone  line $first: incomplete command"
    return 0
  }
  set total 0
  dict for {name count} $::sdc_counts {
    incr total $count
  }
  puts "PASS  [file tail $path] stand-alone  $total SDC commands and queries, [dict size $::sdc_counts] kinds"
  return 1
}

# ============================================================================
# Libraries and netlist
# ============================================================================

# The corner's cell Liberty, the DFFHQN multi-bit views of the same VT and
# PVT for the cells that the netlist uses, and the macro views, which are
# typical only and serve every corner
proc corner_liberty { pvt } {
  set files $::platform(${pvt}_NLDM_LIB_FILES)
  if { [llength $files] == 0 } {
    error "no cell Liberty listed for $pvt"
  }
  if { ![info exists ::netlist_text] } {
    set channel [open $::env(HANDOFF_NETLIST)]
    set ::netlist_text [read $channel]
    close $channel
  }
  foreach file [lsearch -all -inline -regexp $files {asap7sc7p5t_SEQ_}] {
    if { ![regexp {asap7sc7p5t_SEQ_([A-Z]+)_([A-Z]+)_nldm} [file tail $file] -> vt corner] } {
      continue
    }
    foreach fake [lsort [glob -nocomplain [file dirname $file]/asap7sc7p5t_DFFHQN*_${vt}_${corner}_nldm_FAKE.lib]] {
      set channel [open $fake]
      set cells [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)} [read $channel]]
      close $channel
      foreach {match cell} $cells {
        if { [regexp "\\m$cell\\M" $::netlist_text] } {
          lappend files $fake
          break
        }
      }
    }
  }
  return [concat $files $::platform(ADDITIONAL_LIBS)]
}

# One corner (scene name for the log, PVT) in the session: each corner's
# figures come from a session of their own, since with several corners loaded
# the fast scene was given slow delays.
proc load_design { scene pvt } {
  read_lef $::platform(TECH_LEF)
  foreach lef [concat $::platform(SC_LEF) $::platform(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach file [corner_liberty $pvt] {
    if { ![file exists $file] } {
      error "Liberty $file is missing"
    }
    puts "library  $scene  $file"
    read_liberty $file
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design bsd_slice

  set block [ord::get_db_block]
  set missing {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [get_lib_cells -quiet */$name] eq "" } {
      dict set missing $name 1
    }
  }
  if { [dict size $missing] } {
    error "no Liberty cell for [join [lsort [dict keys $missing]] {, }]"
  }
  puts "netlist  [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
  read_spef $::env(HANDOFF_SPEF)
  check_annotation
}

# A driver without parasitics is accepted only when it drives nothing.
proc check_annotation { } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  set idle 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set name [string map {\\ ""} $name]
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
      lappend loaded $name
    } else {
      incr idle
    }
  }
  if { [llength $loaded] } {
    error "[llength $loaded] loaded drivers lack parasitics, among them [lrange $loaded 0 4]"
  }
  puts "parasitics  every loaded driver annotated, $idle drivers without a load"
}

# ============================================================================
# Figures
# ============================================================================

proc ps { seconds } {
  return [format %.4f [expr {$seconds * 1e12}]]
}

proc edge_name { mark } {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Launch clock and edge of a path, from its start
proc launch_of { path } {
  set start [$path start_path]
  if { $start eq "NULL" } {
    set start $path
  }
  if { [regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$start tag] -> clock mark] } {
    return [list $clock [edge_name $mark]]
  }
  return {}
}

proc capture_of { path_end } {
  set edge [$path_end target_clk_edge]
  if { $edge eq "NULL" } {
    return {}
  }
  return [list [get_name [$edge clock]] [edge_name [$edge transition]]]
}

# Setup and hold of an input port as the boundary of the block sees them:
# the data delay from the port against the capture clock latency and the
# check of the register. Paths that end at an output give the port's
# combinational delays.
proc input_figures { channel port } {
  set name [get_full_name $port]
  foreach {from rf} {-rise_from rise -fall_from fall} {
    foreach {side kind} {max setup min hold} {
      set worst {}
      foreach path_end [find_timing_paths $from $port -path_delay $side -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set arrival [$path_end data_arrival_time]
        set endpoint [$path_end pin]
        if { [dict exists $::output_names [get_full_name $endpoint]] } {
          if { $side eq "max" } {
            set key [list combinational [get_full_name $endpoint] [edge_name [$path_end end_transition]] $name -]
            if { ![dict exists $worst $key] || $arrival > [dict get $worst $key] } {
              dict set worst $key $arrival
            }
          }
          continue
        }
        set capture [capture_of $path_end]
        if { $capture eq "" } {
          continue
        }
        set latency [$path_end target_clk_delay]
        set margin  [$path_end margin]
        if { $side eq "max" } {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        set key [list $kind $name $rf {*}$capture]
        if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        puts $channel "[join $key \t]\t[ps $value]"
      }
    }
  }
}

# Clock to output: the latest arrival (and for information the earliest)
# after each launching clock edge
proc output_figures { channel port } {
  set name [get_full_name $port]
  foreach {to rf} {-rise_to rise -fall_to fall} {
    foreach {side kind} {max output min output_early} {
      set worst {}
      foreach path_end [find_timing_paths $to $port -path_delay $side -group_path_count 1000 \
                          -endpoint_path_count 1000] {
        set launch [launch_of [$path_end path]]
        if { $launch eq "" || [lindex $launch 0] eq "unclocked" } {
          continue
        }
        lassign $launch clock edge
        set value [expr {[$path_end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
        set key [list $kind $name $rf $clock $edge]
        if { ![dict exists $worst $key]
             || ($side eq "max" && $value > [dict get $worst $key])
             || ($side eq "min" && $value < [dict get $worst $key]) } {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        puts $channel "[join $key \t]\t[ps $value]"
      }
    }
  }
}

# Insertion delay of each clock, the earliest and the latest over its
# register clock pins, for a rising and a falling source edge
proc clock_figures { channel } {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach pin_rf {rise fall} {
        set paths [$vertex path_iterator $pin_rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
            continue
          }
          set key [list clock_$side $clock [edge_name $mark] - -]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time [edge_name $mark]]}]
          if { ![dict exists $found $key]
               || ($side eq "max" && $value > [dict get $found $key])
               || ($side eq "min" && $value < [dict get $found $key]) } {
            dict set found $key $value
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $found {
    puts $channel "[join $key \t]\t[ps $value]"
  }
}

# ============================================================================
# Tasks
# ============================================================================

switch $task {

  ports {
    set corner $::env(HANDOFF_CORNER)
    set corner_pvt {slow WC fast BC typical TC}
    if { ![dict exists $corner_pvt $corner] } {
      error "unknown corner $corner"
    }
    load_design $corner [dict get $corner_pvt $corner]

    # The delivered functional constraints as the model saw them: without the
    # port drive, the derates and the input budgets. write_timing_model sets
    # the derates aside while it characterizes, and every input is launched
    # unclocked at time zero, as the model's own launch is.
    set channel [open $::env(HANDOFF_SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set dropped {}
    set command ""
    foreach line $lines {
      append command $line "\n"
      if { ![info complete $command] } {
        continue
      }
      set first [lindex [regexp -inline {^\s*(\S+)} $command] 1]
      if { $first in {set_driving_cell set_timing_derate set_input_delay} } {
        dict incr dropped $first
      } else {
        append kept $command
      }
      set command ""
    }
    set filtered $::env(HANDOFF_FILTERED)
    set channel [open $filtered w]
    puts -nonewline $channel $kept
    close $channel
    puts "constraints  [file tail $::env(HANDOFF_SDC)] without $dropped"
    read_sdc $filtered

    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      if { ![dict exists $clock_ports [get_full_name $port]] } {
        lappend inputs $port
      }
    }
    set ::output_names {}
    foreach port [all_outputs] {
      dict set ::output_names [get_full_name $port] 1
    }
    sta::set_use_default_arrival_clock 1
    set_input_delay 0 $inputs

    set channel [open $output w]
    foreach port [get_ports *] {
      puts $channel "port\t[get_full_name $port]\t[get_property $port direction]\t-\t-\t-"
    }
    foreach port $inputs {
      input_figures $channel $port
    }
    foreach port [all_outputs] {
      output_figures $channel $port
    }
    clock_figures $channel
    close $channel
  }

  slack {
    # One corner per session: with slow and fast loaded together the fast
    # scene was given slow delays, which hides hold misses.
    set corner $::env(HANDOFF_CORNER)
    set corner_pvt {slow WC fast BC typical TC}
    if { ![dict exists $corner_pvt $corner] } {
      error "unknown corner $corner"
    }
    puts "SESSION $corner"

    # A delivered file is checked before anything is read, so that nothing
    # it reaches outside is ever run
    set constraints $::env(HANDOFF_CONSTRAINTS)
    set kind $::env(HANDOFF_CONSTRAINT_KIND)
    if { $kind ni {delivered flow} } {
      error "unknown constraint kind $kind"
    }
    if { $kind eq "delivered" && ![check_standalone $constraints] } {
      exit 1
    }
    load_design $corner [dict get $corner_pvt $corner]
    switch $kind {
      delivered {
        puts "SDC BEGIN [file tail $constraints]"
        read_sdc $constraints
        report_worst_slack -max
        puts "SDC END [file tail $constraints]"
      }
      flow {
        # As the views are written: the built tree is propagated and the
        # port budgets count from it
        set ::clock_tree_built 1
        source $constraints
        set_propagated_clock [all_clocks]
      }
    }

    set channel [open $output w]
    foreach {side check} {max setup min hold} {
      puts $channel [format "%s\t%s\t%.4f\t%.4f" $corner $check \
                       [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    }
    close $channel
  }

  default {
    error "unknown task $task"
  }
}
