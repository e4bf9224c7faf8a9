# ----------------------------------------------------------------------------
# floorplan.tcl -- core and die outline from the synthesized area
# ----------------------------------------------------------------------------

set utilization   0.47
set aspect        1.3
set margin_sites  20
set margin_rows   4

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ============================================================================
# Core size
# ============================================================================

# Width is a whole number of sites and height a whole number of rows.
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if { [set found [$lib findSite asap7sc7p5t]] != "NULL" } {
    set site $found
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width_sites [expr {round(sqrt($core_area / $aspect) / $site_width)}]
set core_width  [expr {$width_sites * $site_width}]
set core_rows   [expr {round($aspect * $core_width / $row_height)}]
set core_height [expr {$core_rows * $row_height}]

# The core's top edge sits on a multiple of 2.16 um (8 rows), which is also a
# multiple of the M4 pitch, so that macros flush with it keep their pins on
# track.
set bottom_rows $margin_rows
while { ($bottom_rows + $core_rows) % 8 != 0 } {
  incr bottom_rows
}

set core_x0 [expr {$margin_sites * $site_width}]
set core_y0 [expr {$bottom_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_sites * $site_width}]
set die_y1  [expr {$core_y1 + $margin_rows * $row_height}]

# ============================================================================
# Report and settings
# ============================================================================

puts [format "Standard cells     %8d  %10.1f um2" $cell_count $cell_area]
puts [format "Macros                       %10.1f um2" $macro_area]
puts [format "Core               %8.3f x %.3f um" $core_width $core_height]
puts [format "Aspect (H/W)       %8.4f" [expr {$core_height / $core_width}]]
puts [format "Utilization        %8.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set stream [open $::env(OUTLINE_MK) w]
puts $stream [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_x1 $die_y1]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
close $stream
