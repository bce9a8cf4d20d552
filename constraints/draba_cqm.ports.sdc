# draba_cqm port budgets and clock crossings

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# event streams from the queue manager
set_input_delay {*}$core -max 3.0 [get_ports {evt*_valid evt*_data}]
set_input_delay {*}$core -min 0.0 [get_ports {evt*_valid evt*_data}]
set_output_delay {*}$core -max 3.0 [get_ports evt*_ready]
set_output_delay {*}$core -min 0.0 [get_ports evt*_ready]

# release streams to the scheduler
set_output_delay {*}$core -max 3.7 [get_ports {rel*_valid rel*_data}]
set_output_delay {*}$core -min 0.0 [get_ports {rel*_valid rel*_data}]
set_input_delay {*}$core -max 3.7 [get_ports rel*_credit]
set_input_delay {*}$core -min 0.0 [get_ports rel*_credit]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr pwdata pstrb pprot}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata pready pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chains, a quarter of the period outside in either mode
# Bits 0 to 7 belong to the partitions and bit 8 to the top, all on clk. Bit 9 is the
# top's pclk chain.
set core_scan [expr {0.25 * [get_property [get_clocks clk] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set apb_scan [expr {0.25 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$apb -max $apb_scan [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max $apb_scan [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[9]}]

# Both resets assert asynchronously and are released through two-flop reset synchronizers,
# in the top and in each partition, so their paths are bounded rather than timed against a
# clock. 7.0 ns holds the wire up the west strip to u_port3 plus the partition's own 3.5 ns.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk and clk are asynchronous. Requests and acknowledges cross through two-flop
# synchronizers, and the held address, data and write registers are loaded only while the
# handshake keeps them stable. Every path between the clocks is bounded to one clk period,
# the shorter of the two, so that held bits settle before the synchronized handshake that
# selects them. Hold has no meaning between unrelated clocks.
set_max_delay 7.466 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.466 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
