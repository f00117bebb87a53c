# expect: POWER FAIL only
# The run's activity is taken off every scan flop's pins, as when the
# register names of the run no longer match the netlist.
unset_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"]]
