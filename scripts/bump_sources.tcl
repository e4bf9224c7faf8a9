# ----------------------------------------------------------------------------
# bump_sources.tcl -- bump array offset and supply feed points
# ----------------------------------------------------------------------------

# Environment: BUMP_ODB (placed or routed database), BUMP_WORK (scratch
# folder), BUMP_OUT (TOML file with the feed points), BUMP_REPORT (table of
# the offsets evaluated), and optionally BUMP_STEPS and BUMP_PARITIES to
# evaluate fewer offsets.

set pitch     50.0
set pad       16.0
set supply    0.70
set steps     {0.0 25.0}
set parities  {0 1}
set nets      {VDD VSS}
if { [info exists ::env(BUMP_STEPS)] } {
  set steps $::env(BUMP_STEPS)
}
if { [info exists ::env(BUMP_PARITIES)] } {
  set parities $::env(BUMP_PARITIES)
}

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
# Drop at each offset
# ============================================================================

file mkdir $::env(BUMP_WORK)
set results {}
foreach parity $parities {
  foreach x $steps {
    foreach y $steps {
      set bumps [offset_bumps $x $y $parity]
      set worst 0.0
      set counts {}
      foreach net $nets {
        set path [file join $::env(BUMP_WORK) "${net}_${parity}_${x}_${y}.loc"]
        set file [open $path w]
        set count 0
        set level [expr { $net == "VDD" ? $supply : 0.0 }]
        foreach bump $bumps {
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
        lappend counts $count
        set_pdnsim_net_voltage -net $net -voltage $level
        set voltages [file join $::env(BUMP_WORK) "${net}_${parity}_${x}_${y}.csv"]
        analyze_power_grid -net $net -vsrc $path -voltage_file $voltages
        set file [open $voltages r]
        set lowest  $supply
        set highest 0.0
        gets $file
        while { [gets $file line] >= 0 } {
          set voltage [lindex [split $line ,] end]
          set lowest  [expr { min($lowest, $voltage) }]
          set highest [expr { max($highest, $voltage) }]
        }
        close $file
        set drop [expr { $net == "VDD" ? $supply - $lowest : $highest }]
        set worst [expr { max($worst, 100.0 * $drop / $supply) }]
      }
      lappend results [list $parity $x $y $counts $worst]
      utl::info FLW 952 [format "Offset (%.1f, %.1f) parity %d: bumps %s, worst drop %.3f%%" $x $y $parity $counts $worst]
    }
  }
}

# The kept offset is the worst one, so that the block meets its limit
# wherever the chip's array falls on it.
set kept [lindex [lsort -real -decreasing -index 4 $results] 0]
lassign $kept kept_parity kept_x kept_y kept_counts kept_worst

set report [open $::env(BUMP_REPORT) w]
puts $report "parity x_um y_um vdd_bumps vss_bumps worst_drop_pct"
foreach result $results {
  lassign $result parity x y counts worst
  puts $report [format "%d %.1f %.1f %d %d %.3f" $parity $x $y {*}$counts $worst]
}
close $report

# ============================================================================
# Feed points
# ============================================================================

# Each bump feeds the net's M9 straps where they pass under its pad, at the
# middle of each crossing.
proc strap_points { net_name bump_x bump_y } {
  global block units pad
  set half   [expr { $pad / 2.0 }]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire getTechLayer] == "NULL" || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      set x0 [expr { max([$wire xMin] / double($units), $bump_x - $half) }]
      set x1 [expr { min([$wire xMax] / double($units), $bump_x + $half) }]
      set y0 [expr { max([$wire yMin] / double($units), $bump_y - $half) }]
      set y1 [expr { min([$wire yMax] / double($units), $bump_y + $half) }]
      if { $x0 < $x1 && $y0 < $y1 } {
        lappend points [format {["M9", %.3f, %.3f]} [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 953 "No $net_name strap on M9 under the bump at ($bump_x, $bump_y)."
  }
  return $points
}

set out [open $::env(BUMP_OUT) w]
puts $out "# Generated by scripts/bump_sources.tcl (make bump-sources); do not edit."
puts $out [format "# Bump array offset (%.1f, %.1f), parity %d, the worst of %d evaluated: %.3f%% drop." \
  $kept_x $kept_y $kept_parity [llength $results] $kept_worst]
puts $out ""
puts $out "\[power.sources\]"
foreach net $nets {
  set points {}
  foreach bump [offset_bumps $kept_x $kept_y $kept_parity] {
    lassign $bump bump_net bump_x bump_y
    if { $bump_net == $net } {
      lappend points {*}[strap_points $net $bump_x $bump_y]
    }
  }
  puts $out "$net = \[\n  [join $points ",\n  "],\n\]"
}
close $out
utl::info FLW 954 [format "Kept offset (%.1f, %.1f) parity %d, worst drop %.3f%%." $kept_x $kept_y $kept_parity $kept_worst]
