# ----------------------------------------------------------------------------
# handoff_check.tcl -- abstract and timing model ports against the netlist
# ----------------------------------------------------------------------------

source $::env(HANDOFF_SETTINGS)

set passed 0
set failed 0

proc result { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS  $item  $detail"
  } else {
    incr failed
    puts "FAIL  $item  $detail"
  }
}

# Names and directions of one view against the netlist's, with up to five
# names of each kind of difference
proc compare_ports { item expected actual } {
  set missing {}
  set extra   {}
  set turned  {}
  dict for {name direction} $expected {
    if { ![dict exists $actual $name] } {
      lappend missing $name
    } elseif { [dict get $actual $name] ne $direction } {
      lappend turned "$name ([dict get $actual $name])"
    }
  }
  dict for {name direction} $actual {
    if { ![dict exists $expected $name] } {
      lappend extra $name
    }
  }
  set detail "[dict size $actual] ports"
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if { [llength $names] } {
      append detail ", $label [llength $names]: [join [lrange [lsort -dictionary $names] 0 4] {, }]"
    }
  }
  result [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] $item $detail
}

# ============================================================================
# Netlist
# ============================================================================

read_lef $::platform(TECH_LEF)
foreach lef [concat $::platform(SC_LEF) $::platform(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design bsd_slice

set netlist_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
puts "netlist: [dict size $netlist_ports] ports"
if { [dict size $netlist_ports] == 0 } {
  result 0 netlist "no ports in $::env(HANDOFF_NETLIST)"
}

# ============================================================================
# Abstract
# ============================================================================

foreach lef $::env(HANDOFF_CHECK_LEF) {
  set item [file tail $lef]
  read_lef $lef
  set master [[ord::get_db] findMaster bsd_slice]
  if { $master eq "NULL" } {
    result 0 $item "no macro bsd_slice"
    continue
  }

  set ports {}
  set supplies {}
  set bare {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict lappend supplies [$mterm getSigType] [$mterm getName]
      continue
    }
    dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
    if { [llength [$mterm getMPins]] == 0 } {
      lappend bare [$mterm getName]
    }
  }
  compare_ports "$item pins" $netlist_ports $ports
  result [expr {[llength $bare] == 0}] "$item shapes" \
    "[llength $bare] signal pins without a shape [lrange $bare 0 4]"
  result [expr {[dict exists $supplies POWER] && [dict exists $supplies GROUND]}] "$item supplies" \
    "power [expr {[dict exists $supplies POWER] ? [dict get $supplies POWER] : {none}}],\
     ground [expr {[dict exists $supplies GROUND] ? [dict get $supplies GROUND] : {none}}]"
}

# ============================================================================
# Timing models
# ============================================================================

foreach liberty $::env(HANDOFF_CHECK_LIBERTY) {
  set item [file tail $liberty]
  set before [get_lib_cells -quiet */bsd_slice]
  read_liberty $liberty
  set cells {}
  foreach cell [get_lib_cells -quiet */bsd_slice] {
    if { $cell ni $before } {
      lappend cells $cell
    }
  }
  if { [llength $cells] != 1 } {
    result 0 $item "[llength $cells] new cells named bsd_slice"
    continue
  }

  set ports {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    if { [$port is_bus] || [$port is_bundle] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        set member [$members next]
        dict set ports [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set ports [get_name $port] [get_property $port direction]
    }
  }
  $iterator finish
  compare_ports "$item ports" $netlist_ports $ports
}

puts "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
