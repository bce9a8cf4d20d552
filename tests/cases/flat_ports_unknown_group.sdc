# Budgets for a port group that the partition does not have
set_input_delay -clock clk -max 3.5 [get_ports nb_side_*]
set_input_delay -clock clk -min 0.0 [get_ports nb_side_*]
