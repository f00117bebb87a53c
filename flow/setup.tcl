# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set design_top nsb

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# LIBRARIES BY CORNER
# LVT is listed first, so it gives the flops, ties and clock buffers.
set vt_flavours {L R SL}
proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      [mended_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

# The kit's ICG cells condition their falling arc on (ENA) + (!ENA * SE),
# which disables the default arc, so that a gate held open (scan_mode in
# shift) passes no rising edge. A run-time copy drops the condition.
proc mended_lib {path} {
  set copy $::build_dir/lib/[file tail $path]
  if {[file exists $copy]} { return $copy }
  file mkdir $::build_dir/lib
  set in [open $path]
  set text [read $in]
  close $in
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $copy
  return $copy
}

# Weak cells congest the pins, scan flops come only from the swap, and
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CELLS
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_L
set scan_and_cell AND2x2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set site_name asap7sc7p5t

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# OPENROAD SESSION
# Read the kit, the macros and the analysis corners, then the stage's input.
# Timing repair loads the slow and the fast corner together. A view for
# hand-off is written with its one corner alone.
array set corner_suffix {slow SS typical TT fast FF}

proc open_design {input {corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs macro_libs dont_use_cells corner_suffix
  set_thread_count $::env(THREADS)
  # The kit's Liberty has timing groups on output pins, and the macro views
  # are read once for each corner. Its newer RVT fast library describes the
  # XOR and half adder arcs apart from the slow one, which LVT does not.
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner_suffix($corner)] $macro_libs] { read_liberty -corner $corner $lib }
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $::design_top
  }
  set_dont_use $dont_use_cells
}

# Stop on a constraint that names nothing, since OpenSTA only warns.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message options]
  set log [utl::teeStringEnd]
  if {$failed} { return -options $options $message }
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $log]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# FLOW CONSTRAINTS
# The flow times the functional SDC with scan_en left free, so that
# placement and repair also see the shift paths (QN to SI), which run on
# the functional clock trees. scan_en is constant in func and has the scan
# period in shift, so its own setup at the functional clocks is cut here.
# scan_mode is left free too, because repair skips a net held constant: in
# pass-1 its net to the clock gates' SE pins went unbuffered, with slews of
# 13.4 ns against 320 ps. It is constant in both modes, so its setup is cut.
proc read_flow_constraints {} {
  read_constraints $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# PARASITIC ESTIMATES
# Kit values for M1 to M7 and the vias. M8 and M9 get the extraction rules'
# resistance, because the kit leaves them at zero and the drop analysis stops.
# Clock wires are estimated on M5, where the tree is routed.
proc set_parasitics_estimates {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}
