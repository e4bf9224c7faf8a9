# ----------------------------------------------------------------------------
# layout_figures.tcl -- layout figures of a placed, CTS or routed database
# ----------------------------------------------------------------------------

set scripts [file dirname [file normalize [info script]]]
set project [file dirname $scripts]

set failed 0

proc figure { status name value limit } {
  global failed
  if { $status eq "FAIL" } {
    incr failed
  }
  puts [format "%-4s  %-28s  %-16s  %s" $status $name $value $limit]
}

proc judge { ok name value limit } {
  figure [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit
}

proc note { text } {
  puts "      $text"
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

if { [setting FIGURES_ODB ""] eq "" || ![file exists $::env(FIGURES_ODB)] } {
  figure FAIL setup unmeasured "FIGURES_ODB is not set or does not exist"
  exit 1
}
set odb       [file normalize $::env(FIGURES_ODB)]
set results   [file dirname $odb]
set chains    [setting FIGURES_CHAINS    $results/scan_chains.json]
set synth_odb [setting FIGURES_SYNTH_ODB $results/1_synth.odb]
set sdc       [setting FIGURES_SDC       $project/constraints/bsd_slice_func.sdc]
set spef      [setting FIGURES_SPEF      ""]
set flow_home [setting FLOW_HOME         /opt/orfs/flow]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $flow_home/platforms/asap7]

puts "database $odb"
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Floorplan check
# ============================================================================

# The floorplan check reads the database on its own and judges outline, pins,
# macros and bands. Its results are taken over here.
set ::env(CHECK_PLACED_ODB)        $odb
set ::env(CHECK_SYNTH_ODB)         $synth_odb
set ::env(CHECK_MIN_ROUTING_LAYER) [setting CHECK_MIN_ROUTING_LAYER M2]
set ::env(CHECK_MAX_ROUTING_LAYER) [setting CHECK_MAX_ROUTING_LAYER M7]
catch { exec openroad -no_init -no_splash -threads 4 -exit $scripts/check_floorplan.tcl 2>@1 } floorplan_log

set floorplan [dict create]
set floorplan_info [dict create]
foreach line [split $floorplan_log \n] {
  if { [regexp {^(PASS|FAIL)  (\S+)  (.*)$} $line -> status item detail] } {
    dict set floorplan $item [list $status $detail]
  } elseif { [regexp {^INFO  (\S+)  (.*)$} $line -> item detail] } {
    dict set floorplan_info $item $detail
  }
}
set floorplan_passed [llength [lsearch -all -index 0 [dict values $floorplan] PASS]]
set floorplan_total  [dict size $floorplan]

proc floorplan_item { item } {
  global floorplan
  if { ![dict exists $floorplan $item] } {
    return {}
  }
  return [dict get $floorplan $item]
}

if { $floorplan_total == 0 || ![regexp {(\d+) passed, (\d+) failed} $floorplan_log] } {
  figure FAIL floorplan_checks unmeasured "check_floorplan.tcl gave no verdict"
  foreach line [lrange [split $floorplan_log \n] end-5 end] {
    note $line
  }
} else {
  judge [expr {$floorplan_passed == $floorplan_total}] floorplan_checks \
    "$floorplan_passed/$floorplan_total" all
  dict for {item result} $floorplan {
    if { [lindex $result 0] eq "FAIL" } {
      note "$item: [lindex $result 1]"
    }
  }
}

# ============================================================================
# Outline
# ============================================================================

# Utilization is the sizing rule at the outline: the synthesized cells and
# the macros over the core.
lassign [floorplan_item outline:utilization] status detail
if { $status eq "" || ![regexp {^([0-9.]+)%} $detail -> value] } {
  figure FAIL utilization unmeasured "47% +-1 at the outline"
} else {
  figure $status utilization $value% "47%+-1"
}
if { [dict exists $floorplan_info outline:placed_utilization] } {
  figure INFO utilization:placed [dict get $floorplan_info outline:placed_utilization] none
}

lassign [floorplan_item outline:aspect] status detail
if { $status eq "" || ![regexp {^([0-9.]+)} $detail -> value] } {
  figure FAIL aspect_ratio unmeasured "1.3+-0.01"
} else {
  figure $status aspect_ratio $value "1.3+-0.01"
}

# ============================================================================
# Pins and macros
# ============================================================================

set pin_items {pins:edges pins:planned}
set pin_results {}
foreach item $pin_items {
  lappend pin_results [lindex [floorplan_item $item] 0]
}
if { "" in $pin_results } {
  figure FAIL pin_sides unmeasured planned
} else {
  regexp {^(\d+)} [lindex [floorplan_item pins:edges] 1] -> pin_count
  judge [expr {"FAIL" ni $pin_results}] pin_sides "$pin_count ports" planned
}

set orientations [dict filter $floorplan key macros:*:orientation]
set oriented [llength [lsearch -all -index 0 [dict values $orientations] PASS]]
if { [dict size $orientations] != 10 } {
  figure FAIL macro_orientation "[dict size $orientations] macros" "10 as planned"
} else {
  judge [expr {$oriented == 10}] macro_orientation "$oriented/10" planned
}

# ============================================================================
# Threshold voltage
# ============================================================================

catch { exec python3 $scripts/vt_share.py $odb 2>@1 } vt_log
if { [regexp {VT SHARE (PASS|FAIL): SLVT ([0-9.]+)% of (\d+) cells, limit ([0-9.]+)%} $vt_log -> \
        status share cells limit] } {
  figure $status slvt_share $share% "$limit%"
} else {
  figure FAIL slvt_share unmeasured 28%
  note [lindex [split $vt_log \n] end]
}

# ============================================================================
# M7 bands
# ============================================================================

# The bands are the full-height M7 obstructions. A track in a band is free
# when no M7 shape of any net, wire or via, comes within half a pitch of it.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch  [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_half   [expr {[$m7 getWidth] / 2}]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]

# M7 extents in x of every signal net, from its wire
set m7_spans {}
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while { 1 } {
    set opcode [$decoder next]
    # PATH, JUNCTION, SHORT and VWIRE start a path, POINT extends it,
    # VIA and TECH_VIA change its layer, END_DECODE ends the wire.
    if { $opcode == 12 } {
      break
    } elseif { $opcode in {0 1 2 3} } {
      set layer [$decoder getLayer]
      set last ""
    } elseif { $opcode == 4 } {
      set x [lindex [$decoder getPoint] 0]
      if { $layer == $m7 } {
        set low  [expr {$last eq "" ? $x : min($x, $last)}]
        set high [expr {$last eq "" ? $x : max($x, $last)}]
        lappend m7_spans [list [expr {$low - $m7_half}] [expr {$high + $m7_half}] [$net getName]]
      }
      set last $x
    } elseif { $opcode in {6 7} } {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      set top    [$via getTopLayer]
      set bottom [$via getBottomLayer]
      if { $last ne "" && ($top == $m7 || $bottom == $m7) } {
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] == $m7 } {
            lappend m7_spans [list [expr {$last + [$box xMin]}] [expr {$last + [$box xMax]}] [$net getName]]
          }
        }
      }
      set layer [expr {$layer == $top ? $bottom : $top}]
    }
  }
  rename $decoder ""
}

# Power and other special shapes on M7
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set on_m7 0
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set on_m7 [expr {$via != "NULL" && ([$via getTopLayer] == $m7 || [$via getBottomLayer] == $m7)}]
      } else {
        set on_m7 [expr {[$box getTechLayer] == $m7}]
      }
      if { $on_m7 } {
        lappend m7_spans [list [$box xMin] [$box xMax] [$net getName]]
      }
    }
  }
}

if { [llength $bands] == 0 || [llength $m7_tracks] < 2 } {
  figure FAIL m7_free_tracks unmeasured "1/3 of M7 tracks"
} else {
  set free 0
  set band_index 0
  foreach band $bands {
    lassign $band band_low band_high
    set band_nets [dict create]
    set band_free 0
    set band_tracks 0
    foreach x $m7_tracks {
      if { $x <= $band_low || $x >= $band_high } {
        continue
      }
      incr band_tracks
      set blocked 0
      foreach span $m7_spans {
        if { [lindex $span 0] < $x + $m7_pitch / 2 && [lindex $span 1] > $x - $m7_pitch / 2 } {
          set blocked 1
          dict set band_nets [lindex $span 2] 1
        }
      }
      if { !$blocked } {
        incr band_free
      }
    }
    incr free $band_free
    figure INFO m7_band:$band_index:nets [dict size $band_nets] none
    note [format "%.3f to %.3f um, %d of %d tracks free" [expr {double($band_low) / $dbu}] \
      [expr {double($band_high) / $dbu}] $band_free $band_tracks]
    if { [dict size $band_nets] > 0 } {
      note "nets: [lrange [dict keys $band_nets] 0 4]"
    }
    incr band_index
  }
  set total [llength $m7_tracks]
  note "$routed_nets nets carry wires"
  judge [expr {3 * $free >= $total}] m7_free_tracks \
    [format "%d/%d=%.1f%%" $free $total [expr {100.0 * $free / $total}]] ">=33.3%"
}

# ============================================================================
# Scan chains
# ============================================================================

set chain_count   32
set balance_limit 4

proc balance_figures { source lengths } {
  global chain_count balance_limit
  set count [llength $lengths]
  judge [expr {$count == $chain_count}] scan:$source:chains $count $chain_count
  if { $count == 0 } {
    figure FAIL scan:$source:balance unmeasured "<=$balance_limit flops"
    return
  }
  set sorted [lsort -integer $lengths]
  set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  judge [expr {$spread <= $balance_limit}] scan:$source:balance \
    "[lindex $sorted 0]..[lindex $sorted end]" "<=$balance_limit flops apart"
}

# Definition file
package require json
set listed [dict create]
if { ![file exists $chains] || [catch { json::json2dict [exec cat $chains] } definition] } {
  figure FAIL scan:definition:chains unmeasured "$chain_count, $chains unreadable"
} else {
  set lengths {}
  foreach chain [dict get $definition chains] {
    lappend lengths [dict get $chain length]
    set elements {}
    foreach element [dict get $chain elements] {
      lappend elements [dict get $element instance]
    }
    dict set listed [dict get $chain scan_out] $elements
  }
  balance_figures definition $lengths
}

# Netlist, traced from each scan_in bit through buffers and inverters to
# the chain input of the next flop or lockup latch, until a scan_out bit
proc chain_loads { net } {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set cell   [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|HB|INV)} $cell] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [string match SDFH* $cell] && $pin eq "SI" } {
        lappend loads [list flop $inst]
      } elseif { [string match DLL* $cell] && $pin eq "D" } {
        lappend loads [list lockup $inst]
      }
    }
  }
  return $loads
}

set traced [dict create]
set traced_flops [dict create]
set broken {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^scan_in\[(\d+)\]$} $name -> index] } {
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set flops 0
  set end ""
  while { $net != "NULL" && [llength $elements] <= 100000 } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      lappend broken "$name: [llength $loads] chain loads after [llength $elements] elements"
      break
    }
    lassign [lindex $loads 0] kind target
    if { $kind eq "port" } {
      set end $target
      break
    }
    # The database escapes brackets in names, the definition does not.
    lappend elements [string map {\\ ""} [$target getName]]
    if { $kind eq "flop" } {
      incr flops
      dict set traced_flops [$target getName] 1
      set net [[$target findITerm QN] getNet]
    } else {
      set net [[$target findITerm Q] getNet]
    }
  }
  if { $end ne "scan_out\[$index\]" } {
    if { $end ne "" } {
      lappend broken "$name ends at $end"
    }
    continue
  }
  dict set traced $end [list $flops $elements]
}

set lengths {}
dict for {port chain} $traced {
  lappend lengths [lindex $chain 0]
}
balance_figures netlist $lengths
foreach problem [lrange $broken 0 4] {
  note $problem
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
judge [expr {$scan_flops > 0 && [dict size $traced_flops] == $scan_flops}] scan:netlist:flops \
  "[dict size $traced_flops]/$scan_flops" "every SDFH flop"

# Definition against the traced order
if { [dict size $listed] > 0 } {
  set differing {}
  dict for {port elements} $listed {
    if { ![dict exists $traced $port] || [lindex [dict get $traced $port] 1] ne $elements } {
      lappend differing $port
    }
  }
  judge [expr {[llength $differing] == 0 && [dict size $traced] == [dict size $listed]}] \
    scan:definition_matches "[expr {[dict size $listed] - [llength $differing]}]/[dict size $listed]" \
    "every chain in order"
  if { [llength $differing] > 0 } {
    note "differ: [lrange $differing 0 7]"
  }
}

# ============================================================================
# Clocks
# ============================================================================

# Slow corner libraries of the flavours in use, and the macros' own views
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set flavours [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set macros [$master getName] 1
  } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $flavour] 1
  }
}
foreach flavour [dict keys $flavours] {
  foreach pattern [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                     SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $libraries/asap7sc7p5t_$pattern
  }
}
foreach macro [dict keys $macros] {
  read_liberty $libraries/$macro.lib
}
set macro_cells {}
set macro_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_cells [get_cells [$inst getName]]
    lappend macro_names [$inst getName]
  }
}
read_sdc $sdc
source $project/flow/parasitics.tcl

# Plain insertion delays: no derate, propagated clocks
unset_timing_derate
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef $spef
  figure INFO parasitics spef [file tail $spef]
} else {
  estimate_parasitics -placement
  figure INFO parasitics placement none
}
report_wns > /dev/null

# Interfaces by clock, scan ports apart (Beam-search decoder slice
# specification, section 5)
set interfaces {
  clk      {jnt_* prd_* lbl_*}
  apb_pclk {apb_*}
}
set clock_ports {clk rst_n apb_pclk apb_presetn tap_tck}

foreach {clock patterns} $interfaces {
  set period [get_property [get_clocks $clock] period]
  set port_limit [expr {max(0.05 * $period, 30.0)}]

  # Sinks: register and macro clock pins of the clock, clock gates apart
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  foreach macro $macro_cells {
    lappend sinks {*}[get_pins -of_objects $macro -filter "is_register_clock==1"]
  }

  # Latency by sink pin
  set latencies [dict create]
  set macro_sinks [dict create]
  foreach pin $sinks {
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_full_name $pin_clock]
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $clock in $clocks && [string is double -strict $arrival] } {
      set cell [get_cells -of_objects $pin]
      dict set latencies [get_full_name $cell]/[get_property $pin lib_pin_name] $arrival
      if { [get_full_name $cell] in $macro_names } {
        dict set macro_sinks [get_full_name $pin] 1
      }
    }
  }
  if { [dict size $latencies] == 0 } {
    figure FAIL clock:$clock:skew unmeasured "no sinks"
    continue
  }
  set values [lsort -real [dict values $latencies]]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  figure INFO clock:$clock:sinks [llength $values] none
  note "[dict size $macro_sinks] of them macro clock pins"
  set root_loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if { $root_loads > 64 } {
    note "no clock tree: $root_loads pins hang on the port's net"
  }
  figure INFO clock:$clock:latency_min  [format "%.1fps" $low] none
  figure INFO clock:$clock:latency_mean [format "%.1fps" [expr {$sum / [llength $values]}]] none
  figure INFO clock:$clock:latency_max  [format "%.1fps" $high] none
  figure INFO clock:$clock:skew         [format "%.1fps" [expr {$high - $low}]] none

  # Port registers: launch to an output or capture from an input of the
  # clock's interfaces
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if { [string match $pattern $name] && $name ni $clock_ports } {
        lappend inputs $port
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend outputs $port
      }
    }
  }
  set port_registers [dict create]
  if { [llength $inputs] > 0 } {
    foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  if { [llength $outputs] > 0 } {
    foreach cell [sta::get_fanin -to $outputs -startpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  set port_values {}
  dict for {name latency} $latencies {
    if { [dict exists $port_registers [string range $name 0 [string last / $name]-1]] } {
      lappend port_values $latency
    }
  }
  if { [llength $port_values] == 0 } {
    figure FAIL clock:$clock:port_skew unmeasured [format "%.1fps" $port_limit]
    continue
  }
  set port_values [lsort -real $port_values]
  note "[llength $port_values] port registers"
  judge [expr {[lindex $port_values end] - [lindex $port_values 0] <= $port_limit}] clock:$clock:port_skew \
    [format "%.1fps" [expr {[lindex $port_values end] - [lindex $port_values 0]}]] \
    [format "<=%.1fps" $port_limit]
}

# ============================================================================
# Verdict
# ============================================================================

puts "LAYOUT FIGURES [expr {$failed ? "FAIL" : "PASS"}]: $failed failed"
exit [expr {$failed > 0}]
