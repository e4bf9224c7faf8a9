# ----------------------------------------------------------------------------
# cts_pre.tcl -- macro clock pins off the net before the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the tree is routed
# on M5, which has about 19.
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops that talk to them. Their pins leave the net here and
# join the register tree's leaves in cts_post.tcl.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [lsearch -exact {clk wclk rclk} $pin] < 0 } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != "clk" } {
      utl::error FLW 941 "Macro clock pin [$inst getName]/$pin is not on clk."
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}

if { [llength $::macro_clock_pins] != 12 } {
  utl::error FLW 942 "Found [llength $::macro_clock_pins] macro clock pins on clk, expected 12."
}
utl::info FLW 943 "Disconnected [llength $::macro_clock_pins] macro clock pins from clk."
