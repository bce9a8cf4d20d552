# Draba-CQM top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.466
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["evt*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rel*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
load_ff = 20

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_op_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_event_latency_cycles"
max = 14

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

# Outline at RTL freeze: 1,530 x 3,340 um, four partitions with 30 um channels
[[goal]]
figure = "die_area_um2"
max = 5110200
