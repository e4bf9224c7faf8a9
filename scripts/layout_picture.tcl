# ----------------------------------------------------------------------------
# layout_picture.tcl -- final-layout outlines for make pictures
# ----------------------------------------------------------------------------

# Run as: PICTURE_ODB=FILE PICTURE_GEOMETRY=FILE openroad -no_init -exit layout_picture.tcl

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { box } {
  global dbu
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr { $value / double($dbu) }]]
  }
  return [join $values "\t"]
}

set out [open $::env(PICTURE_GEOMETRY).partial w]
puts $out "die\t-\t-\t[microns [$block getDieArea]]"

# ============================================================================
# Instances
# ============================================================================

# Fillers are left out so that free sites show. Tap and decap cells stay
# in, and the picture draws them lighter than the logic.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $out "macro\t[$inst getName]\t[$master getName]\t[microns [$inst getBBox]]"
  } elseif { ![string match FILLER* [$master getName]] } {
    puts $out "cell\t-\t[$master getName]\t[microns [$inst getBBox]]"
    incr cells
  }
}

# ============================================================================
# M7 bands and pins
# ============================================================================

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    puts $out "band\t-\tM7\t[microns $box]"
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin\t[$bterm getName]\t[[$box getTechLayer] getName]\t[microns $box]"
    }
  }
}
close $out

file rename -force $::env(PICTURE_GEOMETRY).partial $::env(PICTURE_GEOMETRY)
puts "Wrote $cells cells to $::env(PICTURE_GEOMETRY)."
