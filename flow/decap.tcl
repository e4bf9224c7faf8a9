# ----------------------------------------------------------------------------
# decap.tcl -- decoupling cells in the free sites before routing
# ----------------------------------------------------------------------------

# Decap cells carry M1 shapes, so they go in before detailed routing rather
# than with the fillers afterwards. The decap widths cannot make up every
# gap (DPL-0002 on a 9-site gap), so FILLERxp5 takes what is left.
# Both flavours are given, since a gap next to SLVT cells takes SLVT fill
# (DPL-0050).
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
