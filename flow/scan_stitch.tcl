# ----------------------------------------------------------------------------
# scan_stitch.tcl -- stitch scan flops into placement-ordered chains
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count   32
set balance_limit 4
set scan_clocks   {clk apb_pclk}
set lockup_cell   DLLx1_ASAP7_75t_L
set buffer_cell   BUFx2_ASAP7_75t_L

# Port that clocks a pin, traced back through buffers, inverters and clock
# gates, or an empty string
proc scan_clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach driver_iterm [$driver getITerms] {
      if { [$driver_iterm isInputSignal] } {
        lappend inputs $driver_iterm
      }
    }
    set clock_input [$driver findITerm CLK]
    if { $clock_input != "NULL" } {
      set iterm $clock_input
    } elseif { [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Near-equal sizes that add up to total
proc scan_even_sizes { total parts } {
  set sizes {}
  for { set part 0 } { $part < $parts } { incr part } {
    lappend sizes [expr { $total / $parts + ($part < $total % $parts ? 1 : 0) }]
  }
  return $sizes
}

# Every way to give each domain at least one of the chains
proc scan_compositions { chains domains } {
  if { $domains == 1 } {
    return [list [list $chains]]
  }
  set result {}
  for { set first 1 } { $first <= $chains - $domains + 1 } { incr first } {
    foreach rest [scan_compositions [expr { $chains - $first }] [expr { $domains - 1 }]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}

# Order within a region, north along the west half and back south along the
# east half, so that a chain starts and ends at the south end near the ports
proc scan_region_order { flops } {
  set by_x  [lsort -real -index 1 $flops]
  set half  [expr { [llength $by_x] / 2 }]
  set west  [lsort -real -increasing -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set east  [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc scan_is_first_stage { name } {
  return [string match *sync_stage1* $name]
}

# ============================================================================
# Scan flops by domain
# ============================================================================

# The TAP flops and the asynchronous-reset flops of the reset synchronizers
# were never swapped, so every SDFH flop belongs in a chain.
set domain_flops [dict create]
foreach clock $scan_clocks {
  dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFHx* [[$inst getMaster] getName]] } {
    continue
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if { [lsearch -exact $scan_clocks $source] < 0 } {
    utl::error FLW 921 "Scan flop [$inst getName] is clocked by '$source', outside the scanned domains."
  }
  set box [$inst getBBox]
  dict lappend domain_flops $source \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set domains {}
set total   0
foreach clock $scan_clocks {
  set count [llength [dict get $domain_flops $clock]]
  if { $count > 0 } {
    lappend domains $clock
    incr total $count
  }
}
if { $total < $chain_count } {
  utl::error FLW 922 "Only $total scan flops for $chain_count chains."
}

# ============================================================================
# Chain sizes
# ============================================================================

# The flops are dealt out in domain order into chains whose lengths differ by
# at most one flop, and the chain that spans the two domains gets a lockup
# latch at the change. The scan port constraints assume this layout: the APB
# domain is longer than one chain, so chain 30 crosses from clk to apb_pclk
# and chain 31 holds APB flops only. A split by domain would avoid the latch
# but leave the chains unequal whatever the flop counts; the spread that it
# would give is reported for comparison. Any other layout stops the stitching.
set best_spread -1
foreach split [scan_compositions $chain_count [llength $domains]] {
  set shortest $total
  set longest  0
  foreach clock $domains chains $split {
    set count [llength [dict get $domain_flops $clock]]
    set shortest [expr { min($shortest, $count / $chains) }]
    set longest  [expr { max($longest, ($count + $chains - 1) / $chains) }]
  }
  set spread [expr { $longest - $shortest }]
  if { $best_spread < 0 || $spread < $best_spread } {
    set best_spread $spread
  }
}

if { $domains != {clk apb_pclk} } {
  utl::error FLW 931 "Scan domains are {$domains}, not {clk apb_pclk}, which the scan port constraints assume."
}

# Chain pieces as {chain domain size}
set pieces {}
set sizes [scan_even_sizes $total $chain_count]
set chain 0
set room  [lindex $sizes 0]
foreach clock $domains {
  set left [llength [dict get $domain_flops $clock]]
  while { $left > 0 } {
    if { $room == 0 } {
      incr chain
      set room [lindex $sizes $chain]
    }
    set take [expr { min($left, $room) }]
    lappend pieces [list $chain $clock $take]
    incr left -$take
    incr room -$take
  }
}

set layout {}
foreach piece $pieces {
  lassign $piece chain clock size
  dict lappend layout $chain $clock
}
set expected {}
for { set chain 0 } { $chain < 31 } { incr chain } {
  dict set expected $chain clk
}
dict set expected 30 {clk apb_pclk}
dict set expected 31 apb_pclk
if { $layout != $expected } {
  utl::error FLW 932 "Chain domains {$layout} differ from {$expected}, which the scan port constraints assume."
}
utl::info FLW 933 "Scan layout: chain 30 crosses from clk to apb_pclk; split by domain, the spread would be $best_spread flops."

# ============================================================================
# Regions and order
# ============================================================================

# Each domain is cut west to east into regions of the piece sizes.
set chain_flops [dict create]
foreach clock $domains {
  set flops [lsort -real -index 1 [dict get $domain_flops $clock]]
  set start 0
  foreach piece $pieces {
    lassign $piece chain piece_clock size
    if { $piece_clock != $clock } {
      continue
    }
    set ordered [scan_region_order [lrange $flops $start [expr { $start + $size - 1 }]]]
    incr start $size

    # A synchronizer's first stage must not end a chain or feed a lockup
    # latch, since its output would then reach more than the second stage.
    # It is swapped with the nearest earlier flop that is not one.
    set last [expr { [llength $ordered] - 1 }]
    if { [scan_is_first_stage [[lindex $ordered $last 0] getName]] } {
      for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
        if { ![scan_is_first_stage [[lindex $ordered $index 0] getName]] } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 923 "Region of chain $chain holds only synchronizer first stages."
      }
      set moved   [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index [lindex $ordered $last]]
      set ordered [lreplace $ordered $last $last $moved]
    }

    foreach flop $ordered {
      dict lappend chain_flops $chain [list [lindex $flop 0] $clock]
    }
  }
}

# ============================================================================
# Stitch
# ============================================================================

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $buffer_cell]
if { $lockup_master == "NULL" || $buffer_master == "NULL" } {
  utl::error FLW 924 "Cell $lockup_cell or $buffer_cell is missing from the libraries."
}

set freed_nets    {}
set chain_records {}
set lockup_total  0

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 925 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Input buffer at the port, as the flow gives every other input
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set pin_box [$scan_in getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  set elements {}
  set previous_flop  ""
  set previous_clock ""
  foreach entry [dict get $chain_flops $chain] {
    lassign $entry flop clock

    # Lockup latch, clocked with the launching flop and open while its clock
    # is low, so it holds the launched bit through the high phase
    if { $previous_clock != "" && $clock != $previous_clock } {
      set name   "scan_lockup_$lockup_total"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      set location [$previous_flop getLocation]
      $lockup setLocation [lindex $location 0] [lindex $location 1]
      $lockup setOrient [$previous_flop getOrient]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous
      lappend elements [list $name $lockup_cell lockup $previous_clock D Q 0]
      incr lockup_total
    }

    set scan_input [$flop findITerm SI]
    set tie_net [$scan_input getNet]
    if { $tie_net != "NULL" } {
      $scan_input disconnect
      lappend freed_nets $tie_net
    }
    $scan_input connect $previous

    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $elements]"]
      $output connect $previous
    }
    lappend elements [list [$flop getName] [[$flop getMaster] getName] flop $clock SI QN 1]
    set previous_flop  $flop
    set previous_clock $clock
  }

  # Output buffer beside the last flop keeps the port off the functional net.
  # The RTL's tie cell, or the buffer behind which synthesis left it, goes
  # when it drives the port alone, and otherwise the port moves to a net of
  # its own.
  set port_net [$scan_out getNet]
  if { $port_net != "NULL" } {
    set old_driver ""
    set other_loads 0
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set old_driver [$iterm getInst]
      } else {
        incr other_loads
      }
    }
    if { $other_loads > 0 } {
      $scan_out disconnect
      set port_net "NULL"
    } elseif { $old_driver != "" } {
      set tie_net    $port_net
      set tie_master [[$old_driver getMaster] getName]
      if { [string match BUF* $tie_master] } {
        set tie_net    [[$old_driver findITerm A] getNet]
        set tie_master ""
        if { $tie_net != "NULL" } {
          foreach iterm [$tie_net getITerms] {
            if { [$iterm isOutputSignal] } {
              set tie_master [[[$iterm getInst] getMaster] getName]
            }
          }
        }
      }
      if { ![string match TIE* $tie_master] } {
        utl::error FLW 930 "Port [$scan_out getName] is not tied low in the netlist."
      }
      odb::dbInst_destroy $old_driver
      if { $tie_net != $port_net } {
        lappend freed_nets $tie_net
      }
    }
  }
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set pin_box [$scan_out getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  lappend chain_records [list $chain [$scan_in getName] [$scan_out getName] $elements]
}

# ============================================================================
# Tie cells freed from SI
# ============================================================================

set ties_removed 0
# The nets go in id order. Sorted as handles, they would follow their memory
# addresses, and the order of the destroys decides which ids the cells and
# nets of later steps reuse, and with them the detailed router's order.
set freed_ids {}
foreach net $freed_nets {
  lappend freed_ids [$net getId]
}
foreach id [lsort -integer -unique $freed_ids] {
  set net [odb::dbNet_getNet $block $id]
  set loads  0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}

# ============================================================================
# Balance check and summary
# ============================================================================

set lengths {}
foreach record $chain_records {
  set flops 0
  foreach element [lindex $record 3] {
    if { [lindex $element 2] == "flop" } {
      incr flops
    }
  }
  lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > $balance_limit } {
  utl::error FLW 926 "Chains range from $shortest to $longest flops, beyond the balance limit."
}
utl::info FLW 927 "Scan chains: $chain_count, $total flops, $shortest to $longest a chain, $lockup_total lockup latches, $ties_removed tie cells removed."
utl::info FLW 928 "Chain lengths: $lengths"

# ============================================================================
# Chain definition
# ============================================================================

proc scan_json_string { text } {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set definition_path $::env(SCAN_CHAINS_FILE)
} else {
  set definition_path $::env(RESULTS_DIR)/scan_chains.json
}
set definition [open $definition_path w]
puts $definition "{"
puts $definition "  \"format\": \"bsd_slice scan chains 1\","
puts $definition "  \"design\": [scan_json_string [$block getName]],"
puts $definition "  \"shift\": {\"scan_mode\": 1, \"scan_en\": 1},"
puts $definition "  \"chains\": \["
set chain_lines {}
foreach record $chain_records length $lengths {
  lassign $record chain scan_in scan_out elements
  set parity 0
  set lockups 0
  set element_lines {}
  foreach element $elements {
    lassign $element name cell kind clock input output inverts
    set parity [expr { $parity ^ $inverts }]
    if { $kind == "lockup" } {
      incr lockups
    }
    lappend element_lines [format {        {"instance": %s, "cell": %s, "kind": %s, "clock": %s, "input": %s, "output": %s, "inverts": %s}} \
      [scan_json_string $name] [scan_json_string $cell] [scan_json_string $kind] \
      [scan_json_string $clock] [scan_json_string $input] [scan_json_string $output] \
      [expr { $inverts ? "true" : "false" }]]
  }
  set lines {}
  lappend lines "    {"
  lappend lines "      \"chain\": $chain,"
  lappend lines "      \"scan_in\": [scan_json_string $scan_in],"
  lappend lines "      \"scan_out\": [scan_json_string $scan_out],"
  lappend lines "      \"length\": $length,"
  lappend lines "      \"lockups\": $lockups,"
  lappend lines "      \"inverting\": [expr { $parity ? "true" : "false" }],"
  lappend lines "      \"elements\": \["
  lappend lines [join $element_lines ",\n"]
  lappend lines "      \]"
  lappend lines "    }"
  lappend chain_lines [join $lines "\n"]
}
puts $definition [join $chain_lines ",\n"]
puts $definition "  \]"
puts $definition "}"
close $definition
utl::info FLW 929 "Chain definition written to $definition_path"

source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
