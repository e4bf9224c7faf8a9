# ----------------------------------------------------------------------------
# pins.tcl -- port placement by interface and die edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]

set horizontal_layer M4
set vertical_layer   M5

# Ports matching the patterns, in pattern order and bus bits ascending
proc ports_matching { block patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $ports $name] < 0 } {
        set index 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> name_base index
        lappend matched [list $name $index]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend ports [lindex $entry 0]
    }
  }
  return $ports
}

# Spreads the ports evenly from first to last (dbu, along the edge), each on
# a track of the layer and on a track of its own
proc spread_pins { block ports edge layer_name first last } {
  set tech  [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { $edge == "west" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set count  [llength $ports]
  if { $count == 0 } {
    return
  }

  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [$layer getWidth]
  set length [expr {4 * $pitch}]
  set step   [expr {double($last - $first) / $count}]
  if { $step < $pitch } {
    utl::error FLW 901 "[llength $ports] pins do not fit on the $edge edge between $first and $last."
  }

  set previous -1
  for { set i 0 } { $i < $count } { incr i } {
    set position [expr {$first + ($i + 0.5) * $step}]
    set track [expr {int(round(($position - $origin) / double($pitch)))}]
    if { $track <= $previous } {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
        set size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
        set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
      }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# ============================================================================
# West edge: joint link
# ============================================================================

# The state stream takes the upper part, next to the data macros, and the
# log-probabilities the lower part, each at the same pin pitch.
set state_ports   [ports_matching $block {jnt_st_valid jnt_st_ready jnt_st_hdr* jnt_st_data*}]
set logprob_ports [ports_matching $block {jnt_lp_valid jnt_lp_ready jnt_lp_data*}]

set west_low  [$core yMin]
set west_high [$core yMax]
set west_split [expr {$west_high - ($west_high - $west_low) * [llength $state_ports] \
                      / ([llength $state_ports] + [llength $logprob_ports])}]

spread_pins $block [lreverse $state_ports] west $horizontal_layer $west_split $west_high
spread_pins $block [lreverse $logprob_ports] west $horizontal_layer $west_low $west_split

# ============================================================================
# North edge: prediction link
# ============================================================================

# Fill data runs west to east over the data macros in bit order, so that each
# macro's quarter of a beat lands above its own channel. Requests follow, at
# the east end of the band by the cache control.
set prediction_ports [ports_matching $block {prd_fill_data* prd_fill_valid prd_fill_credit \
                                             prd_req_valid prd_req_ready prd_req_data*}]

set tag [$block findInst u_tag_mem.u_macro]
if { $tag == "NULL" || ![$tag isPlaced] } {
  utl::error FLW 903 "Macro u_tag_mem.u_macro is not placed."
}
set north_high [[$tag getBBox] xMax]

spread_pins $block $prediction_ports north $vertical_layer [$core xMin] $north_high

# ============================================================================
# South edge: clocks, resets, labels, APB, TAP and scan
# ============================================================================

set south_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_gap    [expr {int(2.0 * $dbu)}]

set west_ports [ports_matching $block {scan_in* scan_en scan_mode apb_pclk apb_presetn \
                                       apb_psel apb_penable apb_pwrite apb_paddr* apb_pprot* \
                                       apb_pstrb* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
set east_ports [ports_matching $block {tap_tck tap_tms tap_tdi tap_tdo tap_tdo_en \
                                       lbl_valid lbl_ready lbl_data* scan_out*}]

spread_pins $block {clk rst_n} south $vertical_layer \
  [expr {$south_middle - $south_gap / 2}] [expr {$south_middle + $south_gap / 2}]
spread_pins $block $west_ports south $vertical_layer \
  [$core xMin] [expr {$south_middle - $south_gap}]
spread_pins $block $east_ports south $vertical_layer \
  [expr {$south_middle + $south_gap}] [$core xMax]

# ============================================================================
# Completeness
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] != "NONE" && [$pin getPlacementStatus] != "UNPLACED" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 902 "Ports without a planned edge: [join $unplaced { }]"
}
