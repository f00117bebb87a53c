source $::env(FLOW_DIR)/setup.tcl

set period_ps $::env(CLOCK_PERIOD_PS)
set lvt_slow_libs {}
foreach lib [corner_libs SS] {
  if {[string match *_LVT_* $lib]} { lappend lvt_slow_libs $lib }
}
set lvt_seq_lib [lsearch -inline $lvt_slow_libs *SEQ_LVT*]

# Yosys reads no gzip Liberty for mapping, so work on plain copies.
file mkdir $build_dir/lib
set mapping_libs {}
foreach lib $lvt_slow_libs {
  set plain $build_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend mapping_libs $plain
}

# READ
foreach lib [concat $mapping_libs $macro_libs] { yosys read_liberty -lib $lib }
foreach file $::env(RTL_FILES) { yosys read_verilog -defer $file }
yosys hierarchy -check -top $design_top

# GENERIC SYNTHESIS
# Yosys's synth -flatten step by step, without fsm, with -keepdc on every opt
# and with -nordff on memory. The rtl check pairs registers from arbitrary
# start states, so state machines keep their coding, registers with an
# undefined start are neither merged nor tied off, and no read index is
# folded into the read port of its array (runs/rtl-2.rst).
yosys proc
yosys check
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc
yosys opt -keepdc
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc
yosys memory -nomap -nordff
yosys opt_clean
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc

# Generic gates go straight to the Liberty mapping below, without the
# technology-independent ABC pass, which was slower and gave longer paths.
yosys techmap
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check
yosys opt_clean -purge

# Synchronous resets become logic ahead of a plain enable flop, so a reset
# still acts while the register's enable is low.
yosys dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 -cell {$_DFFE_NP_} 01

# CLOCK GATING
# Registers that share an enable get one ICG. Its SE pin is joined to
# scan_mode below, so that in shift mode every gate passes scan_clk.
yosys select -set before_gating t:ICG*
yosys clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 4
yosys tee -q -o $build_dir/inserted_gates.txt select -list t:ICG* @before_gating %d
yosys cd $design_top
set inserted 0
set list_file [open $build_dir/inserted_gates.txt]
foreach line [split [read $list_file] \n] {
  if {$line eq ""} continue
  yosys connect -port [lindex [split $line /] end] SE scan_mode
  incr inserted
}
close $list_file
yosys cd ..
puts "clock gates inserted: $inserted"

# Flops keep the names of the registers they hold, for equivalence and scan order.
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# TECHNOLOGY MAPPING
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
yosys dfflibmap -liberty $lvt_seq_lib {*}$dont_use_args
yosys opt -keepdc
set abc_libs {}
foreach lib $mapping_libs { lappend abc_libs -liberty $lib }
yosys abc {*}$abc_libs {*}$dont_use_args -D $period_ps
yosys opt_clean -purge

# NETLIST CLEANUP
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert
yosys stat {*}[concat {*}[lmap lib $mapping_libs {list -liberty $lib}]]
yosys write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
