source $::env(FLOW_DIR)/setup.tcl
open_design $::env(CHECK_DB)

# NAMES
# read_constraints stops on any name in the SDC that matches nothing.
read_constraints $::env(CHECK_SDC)
set failures 0

# REGISTERS AND ENDPOINTS
# Every register is clocked, and no endpoint lacks a check.
if {![check_setup -verbose]} {
  puts "FAIL check_setup reports unclocked registers or unconstrained endpoints"
  incr failures
}

# PORTS
# A port whose paths end or start without a required time has no budget.
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[$path slack] > 1e20} {
      puts "FAIL output [get_full_name $port] has no output delay"
      incr failures
    }
  }
}
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -unconstrained -path_delay max] {
    if {[$path slack] > 1e20} {
      puts "FAIL input [get_full_name $port] has no input delay"
      incr failures
    }
  }
}

if {$failures} {
  puts "check_constraints: $::env(CHECK_SDC) leaves $failures items unconstrained"
  exit 1
}
puts "check_constraints: $::env(CHECK_SDC) constrains every endpoint and port"
