# ----------------------------------------------------------------------------
# synth.tcl -- stand-alone ASAP7 synthesis of one datapath unit
# ----------------------------------------------------------------------------

yosys -import

set root       $::env(ROOT)
set top        $::env(TOP)
set beam_width $::env(BEAM_WIDTH)
set out        $::env(OUT)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Slow corner LVT libraries, unpacked for ABC
# ----------------------------------------------------------------------------

set libs {}
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122
  asap7sc7p5t_OA_LVT_SS_nldm_211120
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120
} {
  exec sh -c "gzip -dc $lib_dir/$name.lib.gz > $out/$name.lib"
  lappend libs $out/$name.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

foreach lib $libs {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration and mapping
# ----------------------------------------------------------------------------

read_slang -G BEAM_WIDTH=$beam_width --top $top \
  $root/rtl/bsd_clock_gate.sv $root/rtl/$top.sv
hierarchy -top $top
synth -top $top -flatten
autoname
dfflibmap -liberty $seq_lib {*}$dont_use
opt_clean

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 {*}$liberty_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $out/stat.txt stat {*}$liberty_args
write_verilog -noattr $out/$top.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set stat [exec cat $out/stat.txt]
regexp -line {^\s*(\d+)\s+\S+\s+cells$} $stat -> cells
regexp {Chip area for module[^:]*:\s*([0-9.]+)} $stat -> area
set flops 0
foreach line [split $stat "\n"] {
  if {[regexp {^\s*(\d+)\s+\S*\s*(DFF\S*|ICG\S*)} $line -> count name]} {
    incr flops $count
  }
}
puts "RESULT cells $cells area_um2 $area flops_and_gates $flops"
