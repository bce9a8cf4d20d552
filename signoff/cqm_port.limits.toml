# Draba-CQM port partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.466
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline at RTL freeze: 1,460 x 692 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1010320
