# ----------------------------------------------------------------------------
# scan_swap.tcl -- swap core and APB flops for scan flops
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_clocks {clk apb_pclk}

# Port that clocks a pin, traced back through buffers, inverters and clock
# gates, or an empty string
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set iterm [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Scan enable and SI tie
# ============================================================================

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  utl::error FLW 911 "Port scan_en is missing or drives nothing."
}
set scan_enable_net [$scan_enable getNet]

# Every SI is tied low until the chains are stitched. One tie cell drives
# them all here, and repair_tie_fanout below gives each flop its own.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_port] connect $tie_net

# ============================================================================
# Swap
# ============================================================================

set swapped [dict create clk 0 apb_pclk 0]
set kept    [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { [lsearch -exact $scan_clocks $source] < 0 } {
    dict incr kept [expr {$source eq "" ? "untraced" : $source}]
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 912 "No scan flop SDFHx${drive}_$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set data_net  [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  if { $out_net != "NULL" } {
    [$scan_inst findITerm QN] connect $out_net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  dict incr swapped $source
}

dict for {clock count} $swapped {
  utl::info FLW 913 "Scan flops on $clock: $count"
}
dict for {clock count} $kept {
  utl::info FLW 914 "DFFHQN flops left on $clock: $count"
}
if { [dict get $swapped clk] == 0 } {
  utl::error FLW 915 "No flop of the clk domain was swapped."
}

# ============================================================================
# Tie fanout
# ============================================================================

set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port
