# ----------------------------------------------------------------------------
# decap.tcl -- decoupling cells in the free sites before routing
# ----------------------------------------------------------------------------

# Decap cells carry M1 shapes, so they go in before detailed routing rather
# than with the fillers afterwards. Sites too narrow for DECAPx1 are filled
# with FILLERxp5 after routing.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
global_connect
check_placement
