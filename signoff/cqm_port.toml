# Port partition, hardened once and placed four times
include = "signoff/cqm_port.limits.toml"
design = "designs/cqm_port.json"

[files]
synth = "build/cqm_port/synth.v"
def = "build/cqm_port/final.def"
gds = "build/cqm_port/final.gds"

# The kit's density rules, on the filled GDS
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/cqm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_port.shift.sdc"]

[timing]
max_fanout = 8
max_delay_ns = 7.466

# Partition budgets, one set for all four placements. The feedthrough ports carry the
# 0.8 ns pin-to-pin budget in their far delays (see constraints/cqm_port.ports.sdc).
[[timing.port]]
name = ["nb_in_*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["nb_out_*"]
output_ns = [0.0, 2.941]

[[timing.port]]
name = ["sb_in_*"]
input_ns = [0.0, 3.341]

[[timing.port]]
name = ["sb_out_*"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The map SRAM belongs to the top, whose RTL the partition's bench builds around it.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released by the partition's two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["port_id"]
reason = "tied by the top to the instance number, so it never changes while the partition runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, so the RTL only declares the scan ports"

[power]
workload = "test=workload"
# Feed points: the vias where the top's TopMetal2 straps cross this partition's
# TopMetal1 straps, from the placement in the top with the fewest of them.
# make feed-points prints them from the routed layouts.
sources.VDD = [["TopMetal1", 1413.160, 678.880], ["TopMetal1", 1413.160, 603.280], ["TopMetal1", 1413.160, 527.680], ["TopMetal1", 1413.160, 452.080], ["TopMetal1", 1413.160, 376.480], ["TopMetal1", 1413.160, 300.880], ["TopMetal1", 1413.160, 225.280], ["TopMetal1", 1413.160, 149.680], ["TopMetal1", 1413.160, 74.080], ["TopMetal1", 1337.560, 678.880], ["TopMetal1", 1337.560, 603.280], ["TopMetal1", 1337.560, 527.680], ["TopMetal1", 1337.560, 452.080], ["TopMetal1", 1337.560, 376.480], ["TopMetal1", 1337.560, 300.880], ["TopMetal1", 1337.560, 225.280], ["TopMetal1", 1337.560, 149.680], ["TopMetal1", 1337.560, 74.080], ["TopMetal1", 1261.960, 678.880], ["TopMetal1", 1261.960, 603.280], ["TopMetal1", 1261.960, 527.680], ["TopMetal1", 1261.960, 452.080], ["TopMetal1", 1261.960, 376.480], ["TopMetal1", 1261.960, 300.880], ["TopMetal1", 1261.960, 225.280], ["TopMetal1", 1261.960, 149.680], ["TopMetal1", 1261.960, 74.080], ["TopMetal1", 1186.360, 678.880], ["TopMetal1", 1186.360, 603.280], ["TopMetal1", 1186.360, 527.680], ["TopMetal1", 1186.360, 452.080], ["TopMetal1", 1186.360, 376.480], ["TopMetal1", 1186.360, 300.880], ["TopMetal1", 1186.360, 225.280], ["TopMetal1", 1186.360, 149.680], ["TopMetal1", 1186.360, 74.080], ["TopMetal1", 1110.760, 678.880], ["TopMetal1", 1110.760, 603.280], ["TopMetal1", 1110.760, 527.680], ["TopMetal1", 1110.760, 452.080], ["TopMetal1", 1110.760, 376.480], ["TopMetal1", 1110.760, 300.880], ["TopMetal1", 1110.760, 225.280], ["TopMetal1", 1110.760, 149.680], ["TopMetal1", 1110.760, 74.080], ["TopMetal1", 1035.160, 678.880], ["TopMetal1", 1035.160, 603.280], ["TopMetal1", 1035.160, 527.680], ["TopMetal1", 1035.160, 452.080], ["TopMetal1", 1035.160, 376.480], ["TopMetal1", 1035.160, 300.880], ["TopMetal1", 1035.160, 225.280], ["TopMetal1", 1035.160, 149.680], ["TopMetal1", 1035.160, 74.080], ["TopMetal1", 959.560, 678.880], ["TopMetal1", 959.560, 603.280], ["TopMetal1", 959.560, 527.680], ["TopMetal1", 959.560, 452.080], ["TopMetal1", 959.560, 376.480], ["TopMetal1", 959.560, 300.880], ["TopMetal1", 959.560, 225.280], ["TopMetal1", 959.560, 149.680], ["TopMetal1", 959.560, 74.080], ["TopMetal1", 883.960, 678.880], ["TopMetal1", 883.960, 603.280], ["TopMetal1", 883.960, 527.680], ["TopMetal1", 883.960, 452.080], ["TopMetal1", 883.960, 376.480], ["TopMetal1", 883.960, 300.880], ["TopMetal1", 883.960, 225.280], ["TopMetal1", 883.960, 149.680], ["TopMetal1", 883.960, 74.080], ["TopMetal1", 808.360, 678.880], ["TopMetal1", 808.360, 603.280], ["TopMetal1", 808.360, 527.680], ["TopMetal1", 808.360, 452.080], ["TopMetal1", 808.360, 376.480], ["TopMetal1", 808.360, 300.880], ["TopMetal1", 808.360, 225.280], ["TopMetal1", 808.360, 149.680], ["TopMetal1", 808.360, 74.080], ["TopMetal1", 732.760, 678.880], ["TopMetal1", 732.760, 603.280], ["TopMetal1", 732.760, 527.680], ["TopMetal1", 732.760, 452.080], ["TopMetal1", 732.760, 376.480], ["TopMetal1", 732.760, 300.880], ["TopMetal1", 732.760, 225.280], ["TopMetal1", 732.760, 149.680], ["TopMetal1", 732.760, 74.080], ["TopMetal1", 657.160, 678.880], ["TopMetal1", 657.160, 603.280], ["TopMetal1", 657.160, 527.680], ["TopMetal1", 657.160, 452.080], ["TopMetal1", 657.160, 376.480], ["TopMetal1", 657.160, 300.880], ["TopMetal1", 657.160, 225.280], ["TopMetal1", 657.160, 149.680], ["TopMetal1", 657.160, 74.080], ["TopMetal1", 581.560, 678.880], ["TopMetal1", 581.560, 603.280], ["TopMetal1", 581.560, 527.680], ["TopMetal1", 581.560, 452.080], ["TopMetal1", 581.560, 376.480], ["TopMetal1", 581.560, 300.880], ["TopMetal1", 581.560, 225.280], ["TopMetal1", 581.560, 149.680], ["TopMetal1", 581.560, 74.080], ["TopMetal1", 505.960, 678.880], ["TopMetal1", 505.960, 603.280], ["TopMetal1", 505.960, 527.680], ["TopMetal1", 505.960, 452.080], ["TopMetal1", 505.960, 376.480], ["TopMetal1", 505.960, 300.880], ["TopMetal1", 505.960, 225.280], ["TopMetal1", 505.960, 149.680], ["TopMetal1", 505.960, 74.080], ["TopMetal1", 430.360, 678.880], ["TopMetal1", 430.360, 603.280], ["TopMetal1", 430.360, 527.680], ["TopMetal1", 430.360, 452.080], ["TopMetal1", 430.360, 376.480], ["TopMetal1", 430.360, 300.880], ["TopMetal1", 430.360, 225.280], ["TopMetal1", 430.360, 149.680], ["TopMetal1", 430.360, 74.080], ["TopMetal1", 354.760, 678.880], ["TopMetal1", 354.760, 603.280], ["TopMetal1", 354.760, 527.680], ["TopMetal1", 354.760, 452.080], ["TopMetal1", 354.760, 376.480], ["TopMetal1", 354.760, 300.880], ["TopMetal1", 354.760, 225.280], ["TopMetal1", 354.760, 149.680], ["TopMetal1", 354.760, 74.080], ["TopMetal1", 279.160, 678.880], ["TopMetal1", 279.160, 603.280], ["TopMetal1", 279.160, 527.680], ["TopMetal1", 279.160, 452.080], ["TopMetal1", 279.160, 376.480], ["TopMetal1", 279.160, 300.880], ["TopMetal1", 279.160, 225.280], ["TopMetal1", 279.160, 149.680], ["TopMetal1", 279.160, 74.080], ["TopMetal1", 203.560, 678.880], ["TopMetal1", 203.560, 603.280], ["TopMetal1", 203.560, 527.680], ["TopMetal1", 203.560, 452.080], ["TopMetal1", 203.560, 376.480], ["TopMetal1", 203.560, 300.880], ["TopMetal1", 203.560, 225.280], ["TopMetal1", 203.560, 149.680], ["TopMetal1", 203.560, 74.080], ["TopMetal1", 127.960, 678.880], ["TopMetal1", 127.960, 603.280], ["TopMetal1", 127.960, 527.680], ["TopMetal1", 127.960, 452.080], ["TopMetal1", 127.960, 376.480], ["TopMetal1", 127.960, 300.880], ["TopMetal1", 127.960, 225.280], ["TopMetal1", 127.960, 149.680], ["TopMetal1", 127.960, 74.080], ["TopMetal1", 52.360, 678.880], ["TopMetal1", 52.360, 603.280], ["TopMetal1", 52.360, 527.680], ["TopMetal1", 52.360, 452.080], ["TopMetal1", 52.360, 376.480], ["TopMetal1", 52.360, 300.880], ["TopMetal1", 52.360, 225.280], ["TopMetal1", 52.360, 149.680], ["TopMetal1", 52.360, 74.080], ["TopMetal1", 4.920, 74.080]]
sources.VSS = [["TopMetal1", 1450.960, 641.080], ["TopMetal1", 1450.960, 565.480], ["TopMetal1", 1450.960, 489.880], ["TopMetal1", 1450.960, 414.280], ["TopMetal1", 1450.960, 338.680], ["TopMetal1", 1450.960, 263.080], ["TopMetal1", 1450.960, 187.480], ["TopMetal1", 1450.960, 111.880], ["TopMetal1", 1450.960, 36.280], ["TopMetal1", 1375.360, 641.080], ["TopMetal1", 1375.360, 565.480], ["TopMetal1", 1375.360, 489.880], ["TopMetal1", 1375.360, 414.280], ["TopMetal1", 1375.360, 338.680], ["TopMetal1", 1375.360, 263.080], ["TopMetal1", 1375.360, 187.480], ["TopMetal1", 1375.360, 111.880], ["TopMetal1", 1375.360, 36.280], ["TopMetal1", 1299.760, 641.080], ["TopMetal1", 1299.760, 565.480], ["TopMetal1", 1299.760, 489.880], ["TopMetal1", 1299.760, 414.280], ["TopMetal1", 1299.760, 338.680], ["TopMetal1", 1299.760, 263.080], ["TopMetal1", 1299.760, 187.480], ["TopMetal1", 1299.760, 111.880], ["TopMetal1", 1299.760, 36.280], ["TopMetal1", 1224.160, 641.080], ["TopMetal1", 1224.160, 565.480], ["TopMetal1", 1224.160, 489.880], ["TopMetal1", 1224.160, 414.280], ["TopMetal1", 1224.160, 338.680], ["TopMetal1", 1224.160, 263.080], ["TopMetal1", 1224.160, 187.480], ["TopMetal1", 1224.160, 111.880], ["TopMetal1", 1224.160, 36.280], ["TopMetal1", 1148.560, 641.080], ["TopMetal1", 1148.560, 565.480], ["TopMetal1", 1148.560, 489.880], ["TopMetal1", 1148.560, 414.280], ["TopMetal1", 1148.560, 338.680], ["TopMetal1", 1148.560, 263.080], ["TopMetal1", 1148.560, 187.480], ["TopMetal1", 1148.560, 111.880], ["TopMetal1", 1148.560, 36.280], ["TopMetal1", 1072.960, 641.080], ["TopMetal1", 1072.960, 565.480], ["TopMetal1", 1072.960, 489.880], ["TopMetal1", 1072.960, 414.280], ["TopMetal1", 1072.960, 338.680], ["TopMetal1", 1072.960, 263.080], ["TopMetal1", 1072.960, 187.480], ["TopMetal1", 1072.960, 111.880], ["TopMetal1", 1072.960, 36.280], ["TopMetal1", 997.360, 641.080], ["TopMetal1", 997.360, 565.480], ["TopMetal1", 997.360, 489.880], ["TopMetal1", 997.360, 414.280], ["TopMetal1", 997.360, 338.680], ["TopMetal1", 997.360, 263.080], ["TopMetal1", 997.360, 187.480], ["TopMetal1", 997.360, 111.880], ["TopMetal1", 997.360, 36.280], ["TopMetal1", 921.760, 641.080], ["TopMetal1", 921.760, 565.480], ["TopMetal1", 921.760, 489.880], ["TopMetal1", 921.760, 414.280], ["TopMetal1", 921.760, 338.680], ["TopMetal1", 921.760, 263.080], ["TopMetal1", 921.760, 187.480], ["TopMetal1", 921.760, 111.880], ["TopMetal1", 921.760, 36.280], ["TopMetal1", 846.160, 641.080], ["TopMetal1", 846.160, 565.480], ["TopMetal1", 846.160, 489.880], ["TopMetal1", 846.160, 414.280], ["TopMetal1", 846.160, 338.680], ["TopMetal1", 846.160, 263.080], ["TopMetal1", 846.160, 187.480], ["TopMetal1", 846.160, 111.880], ["TopMetal1", 846.160, 36.280], ["TopMetal1", 770.560, 641.080], ["TopMetal1", 770.560, 565.480], ["TopMetal1", 770.560, 489.880], ["TopMetal1", 770.560, 414.280], ["TopMetal1", 770.560, 338.680], ["TopMetal1", 770.560, 263.080], ["TopMetal1", 770.560, 187.480], ["TopMetal1", 770.560, 111.880], ["TopMetal1", 770.560, 36.280], ["TopMetal1", 694.960, 641.080], ["TopMetal1", 694.960, 565.480], ["TopMetal1", 694.960, 489.880], ["TopMetal1", 694.960, 414.280], ["TopMetal1", 694.960, 338.680], ["TopMetal1", 694.960, 263.080], ["TopMetal1", 694.960, 187.480], ["TopMetal1", 694.960, 111.880], ["TopMetal1", 694.960, 36.280], ["TopMetal1", 619.360, 641.080], ["TopMetal1", 619.360, 565.480], ["TopMetal1", 619.360, 489.880], ["TopMetal1", 619.360, 414.280], ["TopMetal1", 619.360, 338.680], ["TopMetal1", 619.360, 263.080], ["TopMetal1", 619.360, 187.480], ["TopMetal1", 619.360, 111.880], ["TopMetal1", 619.360, 36.280], ["TopMetal1", 543.760, 641.080], ["TopMetal1", 543.760, 565.480], ["TopMetal1", 543.760, 489.880], ["TopMetal1", 543.760, 414.280], ["TopMetal1", 543.760, 338.680], ["TopMetal1", 543.760, 263.080], ["TopMetal1", 543.760, 187.480], ["TopMetal1", 543.760, 111.880], ["TopMetal1", 543.760, 36.280], ["TopMetal1", 468.160, 641.080], ["TopMetal1", 468.160, 565.480], ["TopMetal1", 468.160, 489.880], ["TopMetal1", 468.160, 414.280], ["TopMetal1", 468.160, 338.680], ["TopMetal1", 468.160, 263.080], ["TopMetal1", 468.160, 187.480], ["TopMetal1", 468.160, 111.880], ["TopMetal1", 468.160, 36.280], ["TopMetal1", 392.560, 641.080], ["TopMetal1", 392.560, 565.480], ["TopMetal1", 392.560, 489.880], ["TopMetal1", 392.560, 414.280], ["TopMetal1", 392.560, 338.680], ["TopMetal1", 392.560, 263.080], ["TopMetal1", 392.560, 187.480], ["TopMetal1", 392.560, 111.880], ["TopMetal1", 392.560, 36.280], ["TopMetal1", 316.960, 641.080], ["TopMetal1", 316.960, 565.480], ["TopMetal1", 316.960, 489.880], ["TopMetal1", 316.960, 414.280], ["TopMetal1", 316.960, 338.680], ["TopMetal1", 316.960, 263.080], ["TopMetal1", 316.960, 187.480], ["TopMetal1", 316.960, 111.880], ["TopMetal1", 316.960, 36.280], ["TopMetal1", 241.360, 641.080], ["TopMetal1", 241.360, 565.480], ["TopMetal1", 241.360, 489.880], ["TopMetal1", 241.360, 414.280], ["TopMetal1", 241.360, 338.680], ["TopMetal1", 241.360, 263.080], ["TopMetal1", 241.360, 187.480], ["TopMetal1", 241.360, 111.880], ["TopMetal1", 241.360, 36.280], ["TopMetal1", 165.760, 641.080], ["TopMetal1", 165.760, 565.480], ["TopMetal1", 165.760, 489.880], ["TopMetal1", 165.760, 414.280], ["TopMetal1", 165.760, 338.680], ["TopMetal1", 165.760, 263.080], ["TopMetal1", 165.760, 187.480], ["TopMetal1", 165.760, 111.880], ["TopMetal1", 165.760, 36.280], ["TopMetal1", 90.160, 641.080], ["TopMetal1", 90.160, 565.480], ["TopMetal1", 90.160, 489.880], ["TopMetal1", 90.160, 414.280], ["TopMetal1", 90.160, 338.680], ["TopMetal1", 90.160, 263.080], ["TopMetal1", 90.160, 187.480], ["TopMetal1", 90.160, 111.880], ["TopMetal1", 90.160, 36.280], ["TopMetal1", 14.560, 641.080], ["TopMetal1", 14.560, 565.480], ["TopMetal1", 14.560, 489.880], ["TopMetal1", 14.560, 414.280], ["TopMetal1", 14.560, 338.680], ["TopMetal1", 14.560, 263.080], ["TopMetal1", 14.560, 187.480], ["TopMetal1", 14.560, 111.880], ["TopMetal1", 14.560, 36.280]]
