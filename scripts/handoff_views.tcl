# ----------------------------------------------------------------------------
# handoff_views.tcl -- one hand-off view from the final database
# ----------------------------------------------------------------------------

source $::env(HANDOFF_SETTINGS)

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

suppress_message STA 1212

# ============================================================================
# Libraries
# ============================================================================

# Tap, fill and decap cells have no signal pin and no Liberty cell.
proc has_signal_pin { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

proc logic_masters { block } {
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [has_signal_pin $master] } {
      dict set names [$master getName] 1
    }
  }
  return [dict keys $names]
}

# Reads the cell and macro Liberty of one corner (WC, TC or BC), adds the
# DFFHQN multi-bit views of the same VT and PVT for the cells that the block
# uses, and fails if a logic master is still without a Liberty cell.
proc read_corner_liberty { block corner } {
  set files [concat $::platform(${corner}_NLDM_LIB_FILES) $::platform(ADDITIONAL_LIBS)]
  if { [llength $::platform(${corner}_NLDM_LIB_FILES)] == 0 } {
    utl::error FLW 961 "No cell Liberty listed for $corner."
  }
  set used [logic_masters $block]

  foreach file [lsearch -all -inline -regexp $files {asap7sc7p5t_SEQ_}] {
    if { ![regexp {asap7sc7p5t_SEQ_([A-Z]+)_([A-Z]+)_nldm} [file tail $file] -> vt pvt] } {
      continue
    }
    foreach fake [glob -nocomplain [file dirname $file]/asap7sc7p5t_DFFHQN*_${vt}_${pvt}_nldm_FAKE.lib] {
      set channel [open $fake]
      set cells [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)} [read $channel]]
      close $channel
      foreach {match cell} $cells {
        if { $cell in $used } {
          lappend files $fake
          break
        }
      }
    }
  }

  foreach file $files {
    if { ![file exists $file] } {
      utl::error FLW 962 "Liberty $file is missing."
    }
    read_liberty $file
  }

  set missing {}
  foreach name $used {
    if { [get_lib_cells -quiet */$name] eq "" } {
      lappend missing $name
    }
  }
  if { [llength $missing] } {
    utl::error FLW 963 "No $corner Liberty cell for [join [lsort $missing] {, }]."
  }
  utl::info FLW 964 "$corner: [llength $files] Liberty files for [llength $used] logic masters."
}

# Fails if a driver with a load has no parasitics. Unused input ports and
# the clock tree's dummy loads drive nothing and are left out.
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
    utl::error FLW 965 "[llength $loaded] loaded drivers lack parasitics, among them [lrange $loaded 0 4]."
  }
  utl::info FLW 966 "Parasitics annotate every loaded driver, $idle drivers without a load left out."
}

# ============================================================================
# Timing model
# ============================================================================

# Linear in the load between the points and beyond the last, as STA reads
# a table
proc table_at { axis values load } {
  set last [expr {[llength $axis] - 2}]
  for { set low 0 } { $low < $last && $load > [lindex $axis [expr {$low + 1}]] } { incr low } { }
  lassign [lrange $axis $low [expr {$low + 1}]] x0 x1
  lassign [lrange $values $low [expr {$low + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ============================================================================
# Views
# ============================================================================

switch $view {

  parasitics {
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    read_corner_liberty $block TC

    set signal_nets 0
    set routed_nets 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      incr signal_nets
      if { [$net getWire] ne "NULL" } {
        incr routed_nets
      }
    }
    utl::info FLW 970 "$routed_nets of $signal_nets signal nets carry detailed routing."

    if { [file exists $::env(HANDOFF_FLOW_SPEF)] } {
      utl::info FLW 971 "Parasitics: the flow's extraction, $::env(HANDOFF_FLOW_SPEF)."
      exec cp --dereference $::env(HANDOFF_FLOW_SPEF) $output
    } elseif { $routed_nets > 0 } {
      utl::info FLW 972 "Parasitics: OpenRCX extraction of the detailed routing."
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::platform(RCX_RULES)
      write_spef $output
    } else {
      # A database before detailed routing has no wires to extract, so the
      # global routes stand in. Such a SPEF is only fit for trial runs.
      utl::warn FLW 973 "Parasitics: ESTIMATED from global routing, the database is not detail-routed."
      set ::env(PLATFORM_DIR) $::platform(PLATFORM_DIR)
      source $::env(HANDOFF_ROOT)/flow/parasitics.tcl
      estimate_parasitics -global_routing -spef_file $output
    }
    read_spef $output
    check_annotation
  }

  abstract {
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # M7 bands
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] eq "M7"
           && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
        lappend bands [list [$box xMin] [$box xMax] $obstruction]
      }
    }
    set bands [lsort -integer -index 0 $bands]
    if { [llength $bands] == 0 } {
      utl::error FLW 980 "No full-height M7 band obstruction in the block."
    }

    # Every layer that the block occupies is obstructed whole, and the M7
    # obstruction is then cut back so that the bands stay open to the chip.
    write_abstract_lef -bloat_occupied_layers $output.bloated
    set channel [open $output.bloated]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    file delete $output.bloated

    set index [lsearch -exact $lines "  OBS"]
    if { $index >= 0 } {
      set index [lsearch -start $index -regexp $lines {^\s*LAYER M7 ;}]
    }
    set rect [lindex $lines [expr {$index + 1}]]
    if { $index < 0 || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $rect -> indent x0 y0 x1 y1]
         || [regexp {^\s*RECT} [lindex $lines [expr {$index + 2}]]] } {
      utl::error FLW 981 "The bloated abstract has no single M7 obstruction to cut."
    }
    set pieces {}
    set left [expr {round($x0 * $dbu)}]
    foreach band $bands {
      lassign $band low high
      if { $low > $left } {
        lappend pieces [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$left / double($dbu)}] $y0 [expr {$low / double($dbu)}] $y1]
      }
      set left [expr {max($left, $high)}]
    }
    if { round($x1 * $dbu) > $left } {
      lappend pieces [format "%sRECT  %.3f %s %s %s ;" $indent [expr {$left / double($dbu)}] $y0 $x1 $y1]
    }
    set lines [lreplace $lines [expr {$index + 1}] [expr {$index + 1}] {*}$pieces]

    # The bands must hold no M7 shape of the block's own. An abstract without
    # bloat and without the band obstructions lists every remaining shape.
    foreach band $bands {
      odb::dbObstruction_destroy [lindex $band 2]
    }
    write_abstract_lef $output.shapes
    set channel [open $output.shapes]
    set layer ""
    set intruders 0
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
        continue
      }
      if { $layer ne "M7" || ![regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+} $line -> x0 x1] } {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if { round($x0 * $dbu) < $high && round($x1 * $dbu) > $low } {
          incr intruders
          utl::warn FLW 982 "M7 shape [string trim $line] lies in the band from [expr {$low / double($dbu)}] um."
        }
      }
    }
    close $channel
    file delete $output.shapes
    if { $intruders } {
      utl::error FLW 983 "$intruders M7 shapes lie in the bus bands."
    }

    set channel [open $output w]
    puts $channel [join $lines "\n"]
    close $channel
    foreach band $bands {
      lassign $band low high
      utl::info FLW 984 [format "M7 band open from %.3f to %.3f um." [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
  }

  netlist {
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { ![has_signal_pin $master] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $output
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    set corner_pvt {slow WC fast BC typical TC}
    if { ![dict exists $corner_pvt $corner] } {
      utl::error FLW 985 "Unknown corner $corner."
    }
    set pvt [dict get $corner_pvt $corner]
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    read_corner_liberty $block $pvt
    read_spef $::env(HANDOFF_SPEF)
    check_annotation

    # The mode's constraints with the port drive and loads taken out, because
    # the model would otherwise count the clock port's driving cell into every
    # arc and the port loads into every pin. Port budgets count from the built
    # tree, as in the flow.
    set ::clock_tree_built 1
    source $::env(HANDOFF_CONSTRAINTS)
    set_propagated_clock [all_clocks]

    report_worst_slack -max
    report_worst_slack -min
    report_tns
    write_timing_model -library_name bsd_slice_$corner -cell_name bsd_slice $output.model

    set channel [open $output.model]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $output.model

    # write_timing_model indexes an output's tables by the whole net of its
    # driver and puts the port net into the pin capacitance. The tables are
    # moved onto the load outside the pin and that capacitance is cleared, so
    # that the port net is counted once whether or not a reader adds output
    # pin capacitance to the net.
    foreach line [lsearch -all -inline -regexp $lines {^\s*(variable_\d|index_\d)\s*[:(]}] {
      if { ![regexp {^\s*(variable_1 : total_output_net_capacitance;|index_1\()} $line] } {
        utl::error FLW 988 "The $corner model has a table other than one of output load: [string trim $line]."
      }
    }
    set direction ""
    set port_net 0.0
    set tables 0
    set moved 0
    for { set index 0 } { $index < [llength $lines] } { incr index } {
      set line [lindex $lines $index]
      if { [regexp {^\s*(pin|bus)\(} $line] } {
        set direction ""
        set port_net 0.0
      }
      regexp {^\s*direction : (\S+);} $line -> direction
      if { $direction ne "output" } {
        continue
      }
      if { [regexp {^(\s*capacitance : )(\S+);$} $line -> head port_net] } {
        lset lines $index "${head}0.0000;"
      } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line] } {
        incr tables
      } elseif { [regexp {^\s*index_1\("([^"]*)"\);$} $line -> axis]
                 && [regexp {^(\s*values\(")([^"]*)("\);)$} [lindex $lines [expr {$index + 1}]] -> head values tail] } {
        set axis   [split [string map {" " ""} $axis] ,]
        set values [split $values ,]
        set shifted {}
        foreach load $axis {
          lappend shifted [format %.5f [table_at $axis $values [expr {$load + $port_net}]]]
        }
        incr index
        lset lines $index "$head[join $shifted ,]$tail"
        incr moved
      }
    }
    if { $moved != $tables } {
      utl::error FLW 988 "The $corner model has [expr {$tables - $moved}] output tables without a load index."
    }
    utl::info FLW 990 "$moved output tables moved onto the load outside the pin."

    # The model lists the supply ports as plain inputs. They are turned into
    # pg_pins, so that a netlist without supply ports matches the model.
    if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} [join $lines "\n"] -> voltage] } {
      utl::error FLW 986 "The $corner model has no nominal voltage."
    }
    foreach bterm [$block getBTerms] {
      switch [$bterm getSigType] {
        POWER   { set type primary_power }
        GROUND  { set type primary_ground }
        default { continue }
      }
      set name  [$bterm getName]
      set first [lsearch -exact $lines "    pin(\"$name\") \{"]
      set last  [lsearch -exact -start $first $lines "    \}"]
      if { $first < 0 || [lsearch -regexp [lrange $lines $first $last] {timing\(|direction : (output|inout)}] >= 0 } {
        utl::error FLW 987 "The $corner model has no plain input for the supply $name."
      }
      set lines [lreplace $lines $first $last \
                   "    pg_pin(\"$name\") \{" \
                   "      voltage_name : $name;" \
                   "      pg_type : $type;" \
                   "    \}"]
      set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
      set index [lsearch -regexp $lines {^\s*nom_voltage\s*:}]
      set lines [linsert $lines [expr {$index + 1}] "  voltage_map($name, $level);"]
    }

    set channel [open $output w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
  }

  sdc {
    # One corner alone: the port budgets count from the register clock pin
    # nearest the mean clock arrival, which is chosen on the corner's delays
    set corner $::env(HANDOFF_CORNER)
    set corner_pvt {slow WC fast BC typical TC}
    if { ![dict exists $corner_pvt $corner] } {
      utl::error FLW 985 "Unknown corner $corner."
    }
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    read_corner_liberty $block [dict get $corner_pvt $corner]
    read_spef $::env(HANDOFF_SPEF)
    check_annotation

    set ::clock_tree_built 1
    source $::env(HANDOFF_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output
  }

  default {
    utl::error FLW 989 "Unknown view $view."
  }
}
