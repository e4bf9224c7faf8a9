# ----------------------------------------------------------------------------
# clock_damage.tcl -- slowed clock buffers for the clock report self-test
# ----------------------------------------------------------------------------

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set channel [open $::env(DAMAGE_LIST) w]

proc driver_of { net } {
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# The instance keeps its name and pins, so the SPEF still fits the copy.
proc slow_down { inst } {
  if { ![string match BUF* [[$inst getMaster] getName]] || ![$inst swapMaster $::slow] } {
    puts "FAIL  damage  [$inst getName] can't become HB4xp67"
    exit 1
  }
  puts $::channel "buffer [$inst getName]"
}

# Names as the timer gives them, without the database's escapes
proc plain { name } {
  return [string map {\\ {}} $name]
}

# ============================================================================
# Macro
# ============================================================================

# Of the candidates, the macro whose tap buffer drives the shortest wire to
# the buffer at its pins. A long wire behind the slow cell would take the
# pin past half the period at SS, where the report no longer tells the rising
# edge.
set best ""
foreach name $::env(DAMAGE_MACROS) {
  set macro [$block findInst $name]
  if { $macro == "NULL" } {
    puts "FAIL  damage  no macro $name"
    exit 1
  }
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk wclk rclk} } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    set wire [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    set tap [driver_of $wire]
    if { $tap eq "" || [llength [$wire getITerms]] != 2 } {
      puts "FAIL  damage  no tap buffer of its own ahead of $name/[[$iterm getMTerm] getName]"
      exit 1
    }
    set box [$wire getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    if { $best eq "" || $length < $best_length } {
      set best $macro
      set best_tap $tap
      set best_length $length
    }
  }
}
if { $best eq "" } {
  puts "FAIL  damage  no candidate macro"
  exit 1
}
slow_down $best_tap
puts $channel "macro [$best getName]"

# ============================================================================
# Register leaf
# ============================================================================

# The leaf buffer of the named register, and every register on its net
set register ""
foreach inst [$block getInsts] {
  if { "[plain [$inst getName]]/CLK" eq $::env(DAMAGE_REGISTER) } {
    set register $inst
  }
}
if { $register eq "" } {
  puts "FAIL  damage  no register $::env(DAMAGE_REGISTER)"
  exit 1
}
set leaf [[$register findITerm CLK] getNet]
set driver [driver_of $leaf]
if { $driver eq "" } {
  puts "FAIL  damage  no leaf buffer ahead of $::env(DAMAGE_REGISTER)"
  exit 1
}
slow_down $driver
set registers 0
foreach iterm [$leaf getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
    puts $channel "register [plain [[$iterm getInst] getName]]/CLK"
    incr registers
  }
}

close $channel
write_db $::env(DAMAGE_OUTPUT)
puts "damage: HB4xp67 ahead of [$best getName] and of $registers registers on [$leaf getName]"
