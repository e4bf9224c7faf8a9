# ----------------------------------------------------------------------------
# bump_session.tcl -- grid analysis session for the bump scripts
# ----------------------------------------------------------------------------

set pitch  50.0
set pad    16.0
set supply 0.70
set nets   {VDD VSS}

foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_TT_*] {
  read_liberty $lib
}
foreach macro {fakeram7_256x34 fakeram7_64x21 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(BUMP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
create_clock -name clk -period 1066.667 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($units) }]
set die_y0 [expr { [$die yMin] / double($units) }]
set die_x1 [expr { [$die xMax] / double($units) }]
set die_y1 [expr { [$die yMax] / double($units) }]

file mkdir $::env(BUMP_WORK)

# ============================================================================
# Bumps of one offset
# ============================================================================

# Bumps on the pitch from (x, y), VDD where the column and row indices add
# up to an even number when parity is 0, VSS there when it is 1. A bump
# counts when its centre lies on the die, since its pad then covers the
# block's straps next to the edge.
proc offset_bumps { x y parity } {
  global pitch die_x0 die_y0 die_x1 die_y1
  set bumps {}
  set first_column [expr { int(ceil(($die_x0 - $x) / $pitch)) }]
  set first_row    [expr { int(ceil(($die_y0 - $y) / $pitch)) }]
  for { set column $first_column } { $x + $column * $pitch <= $die_x1 } { incr column } {
    for { set row $first_row } { $y + $row * $pitch <= $die_y1 } { incr row } {
      set net [expr { (($column + $row + $parity) % 2) == 0 ? "VDD" : "VSS" }]
      lappend bumps [list $net [expr { $x + $column * $pitch }] [expr { $y + $row * $pitch }]]
    }
  }
  return $bumps
}

# ============================================================================
# Drop of one rail
# ============================================================================

# Returns the bump count, the analysis's total power in W and the worst node
# of the voltage file as {drop_V instance terminal layer x y}. VSS counts its
# rise as the drop. The voltage file is deleted once read, because a sweep
# would leave 2.9 MB of it per offset and rail.
proc rail_drop { net x y parity } {
  global pad supply
  set name    [format "%s_%d_%.1f_%.1f" $net $parity $x $y]
  set sources [file join $::env(BUMP_WORK) $name.loc]
  set level   [expr { $net == "VDD" ? $supply : 0.0 }]

  set file [open $sources w]
  set count 0
  foreach bump [offset_bumps $x $y $parity] {
    lassign $bump bump_net bump_x bump_y
    if { $bump_net == $net } {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $bump_x $bump_y $pad $level]
      incr count
    }
  }
  close $file
  if { $count == 0 } {
    utl::error FLW 951 "Offset $x $y parity $parity leaves $net without a bump."
  }

  set_pdnsim_net_voltage -net $net -voltage $level
  set voltages [file join $::env(BUMP_WORK) $name.csv]
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  set report [utl::teeStringEnd]
  if { ![regexp {Total power\s*:\s*(\S+)\s*W} $report -> power] } {
    utl::error FLW 935 "No total power in the grid analysis of $net at offset $x $y parity $parity."
  }

  set file [open $voltages r]
  if { [gets $file] != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    utl::error FLW 936 "Unexpected header in $voltages."
  }
  set worst {}
  set worst_drop -1.0
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      utl::error FLW 937 "Unparsed line in $voltages: $line"
    }
    lassign $fields instance terminal layer node_x node_y voltage
    set drop [expr { $net == "VDD" ? $supply - $voltage : $voltage }]
    if { $drop > $worst_drop } {
      set worst_drop $drop
      set worst [list $drop $instance $terminal $layer $node_x $node_y]
    }
  }
  close $file
  file delete $voltages
  if { $worst == {} } {
    utl::error FLW 938 "No node in $voltages."
  }
  return [list $count $power $worst]
}
