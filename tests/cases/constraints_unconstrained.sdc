source constraints/func.sdc

# An output left without its budget.
unset_output_delay -clock clk_host -max [get_ports axi_arvalid]
unset_output_delay -clock clk_host -min [get_ports axi_arvalid]
