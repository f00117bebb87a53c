source constraints/func.sdc

# A misspelt port group, as a budget that binds nothing.
set_input_delay -clock clk_core -max 500 [get_ports db_dta*]
