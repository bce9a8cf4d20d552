# cqm_port port budgets, one set for all four placements

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# northbound bus into the taps
set_input_delay {*}$outside -max 3.5 [get_ports nb_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports nb_in_*]

# southbound lane out of the release and credit registers
set_output_delay {*}$outside -max 3.1 [get_ports sb_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports sb_out_*]

# Feedthroughs get exactly 0.8 ns pin to pin from the delays on their far ports, with no
# path exception. A cycle leaves 7.466 - 0.225 = 7.241 ns after setup uncertainty. The
# northbound input already takes 3.5 ns, so nb_out_* is given 7.241 - 3.5 - 0.8 = 2.941 ns
# outside. The southbound output takes 3.1 ns, so sb_in_* is given 7.241 - 3.1 - 0.8 =
# 3.341 ns outside. Both ends count from the same reference register, so the partition's
# clock latency cancels out of the sum.
set_output_delay {*}$outside -max 2.941 [get_ports nb_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports nb_out_*]
set_input_delay {*}$outside -max 3.341 [get_ports sb_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports sb_in_*]

# scan chains, a quarter of the clock period outside in either mode
set scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# rst_n asserts asynchronously and is released by the partition's own two-flop reset
# synchronizer, so its path is bounded rather than timed against clk. The bound is the
# 3.5 ns that the northbound inputs get too.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port_id is tied to the instance number at the top and never changes, so its paths into
# the taps and the lane multiplexers are bounded to one clk period instead of taking a
# budget against clk.
set_max_delay 7.466 -ignore_clock_latency -from [get_ports port_id*]
set_false_path -hold -from [get_ports port_id*]
