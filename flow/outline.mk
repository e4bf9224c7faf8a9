# ----------------------------------------------------------------------------
# outline.mk -- die and core outline, frozen at RTL freeze
# ----------------------------------------------------------------------------

# Written by flow/floorplan.tcl (make outline) from the synthesized area of
# cb2e9ca: 64,433 cells of 7,582.3 um2 and ten macros of 6,966.0 um2 at 47%
# utilization and 1.3:1, which gives a core of 154.332 x 200.610 um.
export DIE_AREA  = 0 0 156.492 204.120
export CORE_AREA = 1.080 2.430 155.412 203.040
