# ----------------------------------------------------------------------------
# port_buffers.tcl -- port buffers back at their pins
# ----------------------------------------------------------------------------

# Global placement pulls the flow's port buffers towards their logic, up to
# 120 um from the pin, and the port net's wire then lies outside the
# hand-off timing models, which see it as a lumped load. Every buffer that a
# port net joins to the core alone goes back to the pin, so that the long
# wire lies inside the block, on the buffer's other side.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  set pin_box [$bterm getBBox]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 960 "Port buffers moved to their pins: $moved."
