set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(CHECKS_BUILD)
set models $out_dir/cell_models.v
file mkdir $out_dir/lib

# LOGIC AND FLOPS FROM LIBERTY
# Yosys reads no gzip Liberty, so it works on plain run-time copies. The
# typical corner is enough, since only the functions are used.
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
    set name asap7sc7p5t_[format $group $flavour].lib
    if {![file exists $out_dir/lib/$name]} { exec gzip -dc $lib_dir/$name.gz > $out_dir/lib/$name }
    lappend libs $out_dir/lib/$name
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach lib $libs { yosys read_liberty -ignore_miss_func $lib }
yosys write_verilog -noattr $models.liberty

# CLOCK GATES
# Yosys skips the integrated clock gates, whose Liberty holds only a
# statetable, so each gets a latch model here. The latch is open while CLK
# is low, so a flop behind the gate sees the enable from before its edge.
set gates {}
foreach lib $libs {
  set in [open $lib]
  foreach {- name} [regexp -all -inline {cell \((ICG\w+)\)} [read $in]] { lappend gates $name }
  close $in
}

# PHYSICAL CELLS
# Taps, fill and decap have only the supply pins, so they get empty modules.
set physical {}
foreach flavour {L R SL} {
  set in [open $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  set macro ""
  while {[gets $in line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set signal_pins 0
    } elseif {$macro ne "" && [regexp {^\s*PIN (\S+)} $line -> pin] && $pin ni {VDD VSS}} {
      incr signal_pins
    } elseif {$macro ne "" && [regexp "^END $macro\\s*$" $line]} {
      if {$signal_pins == 0} { lappend physical $macro }
      set macro ""
    }
  }
  close $in
}

set out [open $models w]
set in [open $models.liberty]
puts -nonewline $out [read $in]
close $in
foreach name [lsort -unique $gates] {
  puts $out "
module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule"
}
foreach name [lsort -unique $physical] {
  puts $out "\nmodule $name ();\nendmodule"
}
close $out
file delete $models.liberty
puts "cell models: [llength [lsort -unique $gates]] clock gates, [llength [lsort -unique $physical]] physical cells, written to $models"
