# ----------------------------------------------------------------------------
# parasitics.tcl -- layer parasitics with the M8 and M9 mesh
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the flow's grid
# analysis on the mesh (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
