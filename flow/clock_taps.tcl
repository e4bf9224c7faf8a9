# ----------------------------------------------------------------------------
# clock_taps.tcl -- macro clock tap helpers
# ----------------------------------------------------------------------------

proc cts_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A macro's tap buffer stands beside the driver of the net that it taps, so
# that the tree net gains a short stub, and it drives the long wire to a
# second buffer at the macro, which drives the clock pins (25 fF each). Hung
# at the macro's pin, the wire loaded the tree net and delayed every register
# below it, and a single buffer beside the tree left the pins' slew at the far
# end of the wire.
proc cts_tap { buffer net } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  lassign [[cts_net_driver $net] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Arrivals are read as arrival_max_rise (the slow corner's late arrival) or
# arrival_min_rise (the fast corner's early arrival) in a session with both.
proc cts_mean_register_arrival { { property arrival_max_rise } } {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match DFF* $master] && ![string match SDF* $master] } {
      continue
    }
    set clocked 0
    foreach clock [get_property $pin clocks] {
      if { [get_name $clock] == "clk" } {
        set clocked 1
      }
    }
    if { !$clocked } {
      continue
    }
    set total [expr { $total + [get_property $pin $property] }]
    incr count
  }
  return [expr { $total / $count }]
}

proc cts_macro_arrival { buffer { property arrival_max_rise } } {
  set latest 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if { $inst == $buffer } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set latest [expr { max($latest, [get_property $pin $property]) }]
    } else {
      set latest [expr { max($latest, [cts_macro_arrival $inst $property]) }]
    }
  }
  return $latest
}
