# ----------------------------------------------------------------------------
# pdn.tcl -- power grid from M1 rails to the M8/M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Rails, and M5 and M6 straps at twice the platform's density. At its 5.4 um
# pitch the drop at the east macros was 5.4%, at 2.7 um 3.0%.
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {2.7}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7}  -offset {0.513}

# M7 joins M6 to the mesh. Its straps are cut out of the bus bands by the
# M7 obstructions that blockages.tcl leaves there.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.32}  -pitch {10.8} -offset {2.0}

# Mesh at the layers' widest straps, twice as dense as before. With straps
# of 1.6 um every 10.8 um the drop was 6.8%, with 2.0 um every 5.4 um 5.4%.
add_pdn_stripe -grid {core} -layer {M8} -width {2.0}   -spacing {0.7}   -pitch {5.4}  -offset {2.7}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0}   -spacing {0.7}   -pitch {5.4}  -offset {2.7}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so the cut
# pitch is given.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins run across them on M4 and take vias from the M5
# straps that pass over.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro} -layers {M4 M5}

define_pdn_grid -name {macro_rotated} -voltage_domains {CORE} -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macro_rotated} -layers {M4 M5}
