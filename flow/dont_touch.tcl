# ----------------------------------------------------------------------------
# dont_touch.tcl -- cells that optimization must keep
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The mbist mode holds the collar select by case analysis on this buffer's
# output, so buffer removal and resizing must leave it in place.
foreach name {u_mbist.u_select_buf} {
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 941 "Cell $name is missing from the netlist."
  }
  set_dont_touch [get_cells $name]
}
