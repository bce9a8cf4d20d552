# Port partition: modes, budgets, macros, crossings and power, shared by the
# sign-off of each release's layout

# The kit's density rules after fill: the partition is signed off with its
# fill, and the top takes it as checked.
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
sources.VDD = [["TopMetal1", 1413.160, 644.860], ["TopMetal1", 1413.160, 569.260], ["TopMetal1", 1413.160, 493.660], ["TopMetal1", 1413.160, 418.060], ["TopMetal1", 1413.160, 342.460], ["TopMetal1", 1413.160, 266.860], ["TopMetal1", 1413.160, 191.260], ["TopMetal1", 1413.160, 115.660], ["TopMetal1", 1413.160, 40.060], ["TopMetal1", 1337.560, 644.860], ["TopMetal1", 1337.560, 569.260], ["TopMetal1", 1337.560, 493.660], ["TopMetal1", 1337.560, 418.060], ["TopMetal1", 1337.560, 342.460], ["TopMetal1", 1337.560, 266.860], ["TopMetal1", 1337.560, 191.260], ["TopMetal1", 1337.560, 115.660], ["TopMetal1", 1337.560, 40.060], ["TopMetal1", 1261.960, 644.860], ["TopMetal1", 1261.960, 569.260], ["TopMetal1", 1261.960, 493.660], ["TopMetal1", 1261.960, 418.060], ["TopMetal1", 1261.960, 342.460], ["TopMetal1", 1261.960, 266.860], ["TopMetal1", 1261.960, 191.260], ["TopMetal1", 1261.960, 115.660], ["TopMetal1", 1261.960, 40.060], ["TopMetal1", 1186.360, 644.860], ["TopMetal1", 1186.360, 569.260], ["TopMetal1", 1186.360, 493.660], ["TopMetal1", 1186.360, 418.060], ["TopMetal1", 1186.360, 342.460], ["TopMetal1", 1186.360, 266.860], ["TopMetal1", 1186.360, 191.260], ["TopMetal1", 1186.360, 115.660], ["TopMetal1", 1186.360, 40.060], ["TopMetal1", 1110.760, 644.860], ["TopMetal1", 1110.760, 569.260], ["TopMetal1", 1110.760, 493.660], ["TopMetal1", 1110.760, 418.060], ["TopMetal1", 1110.760, 342.460], ["TopMetal1", 1110.760, 266.860], ["TopMetal1", 1110.760, 191.260], ["TopMetal1", 1110.760, 115.660], ["TopMetal1", 1110.760, 40.060], ["TopMetal1", 1035.160, 644.860], ["TopMetal1", 1035.160, 569.260], ["TopMetal1", 1035.160, 493.660], ["TopMetal1", 1035.160, 418.060], ["TopMetal1", 1035.160, 342.460], ["TopMetal1", 1035.160, 266.860], ["TopMetal1", 1035.160, 191.260], ["TopMetal1", 1035.160, 115.660], ["TopMetal1", 1035.160, 40.060], ["TopMetal1", 959.560, 644.860], ["TopMetal1", 959.560, 569.260], ["TopMetal1", 959.560, 493.660], ["TopMetal1", 959.560, 418.060], ["TopMetal1", 959.560, 342.460], ["TopMetal1", 959.560, 266.860], ["TopMetal1", 959.560, 191.260], ["TopMetal1", 959.560, 115.660], ["TopMetal1", 959.560, 40.060], ["TopMetal1", 883.960, 644.860], ["TopMetal1", 883.960, 569.260], ["TopMetal1", 883.960, 493.660], ["TopMetal1", 883.960, 418.060], ["TopMetal1", 883.960, 342.460], ["TopMetal1", 883.960, 266.860], ["TopMetal1", 883.960, 191.260], ["TopMetal1", 883.960, 115.660], ["TopMetal1", 883.960, 40.060], ["TopMetal1", 808.360, 644.860], ["TopMetal1", 808.360, 569.260], ["TopMetal1", 808.360, 493.660], ["TopMetal1", 808.360, 418.060], ["TopMetal1", 808.360, 342.460], ["TopMetal1", 808.360, 266.860], ["TopMetal1", 808.360, 191.260], ["TopMetal1", 808.360, 115.660], ["TopMetal1", 808.360, 40.060], ["TopMetal1", 732.760, 644.860], ["TopMetal1", 732.760, 569.260], ["TopMetal1", 732.760, 493.660], ["TopMetal1", 732.760, 418.060], ["TopMetal1", 732.760, 342.460], ["TopMetal1", 732.760, 266.860], ["TopMetal1", 732.760, 191.260], ["TopMetal1", 732.760, 115.660], ["TopMetal1", 732.760, 40.060], ["TopMetal1", 657.160, 644.860], ["TopMetal1", 657.160, 569.260], ["TopMetal1", 657.160, 493.660], ["TopMetal1", 657.160, 418.060], ["TopMetal1", 657.160, 342.460], ["TopMetal1", 657.160, 266.860], ["TopMetal1", 657.160, 191.260], ["TopMetal1", 657.160, 115.660], ["TopMetal1", 657.160, 40.060], ["TopMetal1", 581.560, 644.860], ["TopMetal1", 581.560, 569.260], ["TopMetal1", 581.560, 493.660], ["TopMetal1", 581.560, 418.060], ["TopMetal1", 581.560, 342.460], ["TopMetal1", 581.560, 266.860], ["TopMetal1", 581.560, 191.260], ["TopMetal1", 581.560, 115.660], ["TopMetal1", 581.560, 40.060], ["TopMetal1", 505.960, 644.860], ["TopMetal1", 505.960, 569.260], ["TopMetal1", 505.960, 493.660], ["TopMetal1", 505.960, 418.060], ["TopMetal1", 505.960, 342.460], ["TopMetal1", 505.960, 266.860], ["TopMetal1", 505.960, 191.260], ["TopMetal1", 505.960, 115.660], ["TopMetal1", 505.960, 40.060], ["TopMetal1", 430.360, 644.860], ["TopMetal1", 430.360, 569.260], ["TopMetal1", 430.360, 493.660], ["TopMetal1", 430.360, 418.060], ["TopMetal1", 430.360, 342.460], ["TopMetal1", 430.360, 266.860], ["TopMetal1", 430.360, 191.260], ["TopMetal1", 430.360, 115.660], ["TopMetal1", 430.360, 40.060], ["TopMetal1", 354.760, 644.860], ["TopMetal1", 354.760, 569.260], ["TopMetal1", 354.760, 493.660], ["TopMetal1", 354.760, 418.060], ["TopMetal1", 354.760, 342.460], ["TopMetal1", 354.760, 266.860], ["TopMetal1", 354.760, 191.260], ["TopMetal1", 354.760, 115.660], ["TopMetal1", 354.760, 40.060], ["TopMetal1", 279.160, 644.860], ["TopMetal1", 279.160, 569.260], ["TopMetal1", 279.160, 493.660], ["TopMetal1", 279.160, 418.060], ["TopMetal1", 279.160, 342.460], ["TopMetal1", 279.160, 266.860], ["TopMetal1", 279.160, 191.260], ["TopMetal1", 279.160, 115.660], ["TopMetal1", 279.160, 40.060], ["TopMetal1", 203.560, 644.860], ["TopMetal1", 203.560, 569.260], ["TopMetal1", 203.560, 493.660], ["TopMetal1", 203.560, 418.060], ["TopMetal1", 203.560, 342.460], ["TopMetal1", 203.560, 266.860], ["TopMetal1", 203.560, 191.260], ["TopMetal1", 203.560, 115.660], ["TopMetal1", 203.560, 40.060], ["TopMetal1", 127.960, 644.860], ["TopMetal1", 127.960, 569.260], ["TopMetal1", 127.960, 493.660], ["TopMetal1", 127.960, 418.060], ["TopMetal1", 127.960, 342.460], ["TopMetal1", 127.960, 266.860], ["TopMetal1", 127.960, 191.260], ["TopMetal1", 127.960, 115.660], ["TopMetal1", 127.960, 40.060], ["TopMetal1", 52.360, 644.860], ["TopMetal1", 52.360, 569.260], ["TopMetal1", 52.360, 493.660], ["TopMetal1", 52.360, 418.060], ["TopMetal1", 52.360, 342.460], ["TopMetal1", 52.360, 266.860], ["TopMetal1", 52.360, 191.260], ["TopMetal1", 52.360, 115.660], ["TopMetal1", 52.360, 40.060], ["TopMetal1", 4.920, 115.660], ["TopMetal1", 4.920, 40.060]]
sources.VSS = [["TopMetal1", 1450.960, 644.860], ["TopMetal1", 1450.960, 569.260], ["TopMetal1", 1450.960, 493.660], ["TopMetal1", 1450.960, 418.060], ["TopMetal1", 1450.960, 342.460], ["TopMetal1", 1450.960, 266.860], ["TopMetal1", 1450.960, 191.260], ["TopMetal1", 1450.960, 115.660], ["TopMetal1", 1450.960, 40.060], ["TopMetal1", 1375.360, 644.860], ["TopMetal1", 1375.360, 569.260], ["TopMetal1", 1375.360, 493.660], ["TopMetal1", 1375.360, 418.060], ["TopMetal1", 1375.360, 342.460], ["TopMetal1", 1375.360, 266.860], ["TopMetal1", 1375.360, 191.260], ["TopMetal1", 1375.360, 115.660], ["TopMetal1", 1375.360, 40.060], ["TopMetal1", 1299.760, 644.860], ["TopMetal1", 1299.760, 569.260], ["TopMetal1", 1299.760, 493.660], ["TopMetal1", 1299.760, 418.060], ["TopMetal1", 1299.760, 342.460], ["TopMetal1", 1299.760, 266.860], ["TopMetal1", 1299.760, 191.260], ["TopMetal1", 1299.760, 115.660], ["TopMetal1", 1299.760, 40.060], ["TopMetal1", 1224.160, 644.860], ["TopMetal1", 1224.160, 569.260], ["TopMetal1", 1224.160, 493.660], ["TopMetal1", 1224.160, 418.060], ["TopMetal1", 1224.160, 342.460], ["TopMetal1", 1224.160, 266.860], ["TopMetal1", 1224.160, 191.260], ["TopMetal1", 1224.160, 115.660], ["TopMetal1", 1224.160, 40.060], ["TopMetal1", 1148.560, 644.860], ["TopMetal1", 1148.560, 569.260], ["TopMetal1", 1148.560, 493.660], ["TopMetal1", 1148.560, 418.060], ["TopMetal1", 1148.560, 342.460], ["TopMetal1", 1148.560, 266.860], ["TopMetal1", 1148.560, 191.260], ["TopMetal1", 1148.560, 115.660], ["TopMetal1", 1148.560, 40.060], ["TopMetal1", 1072.960, 644.860], ["TopMetal1", 1072.960, 569.260], ["TopMetal1", 1072.960, 493.660], ["TopMetal1", 1072.960, 418.060], ["TopMetal1", 1072.960, 342.460], ["TopMetal1", 1072.960, 266.860], ["TopMetal1", 1072.960, 191.260], ["TopMetal1", 1072.960, 115.660], ["TopMetal1", 1072.960, 40.060], ["TopMetal1", 997.360, 644.860], ["TopMetal1", 997.360, 569.260], ["TopMetal1", 997.360, 493.660], ["TopMetal1", 997.360, 418.060], ["TopMetal1", 997.360, 342.460], ["TopMetal1", 997.360, 266.860], ["TopMetal1", 997.360, 191.260], ["TopMetal1", 997.360, 115.660], ["TopMetal1", 997.360, 40.060], ["TopMetal1", 921.760, 644.860], ["TopMetal1", 921.760, 569.260], ["TopMetal1", 921.760, 493.660], ["TopMetal1", 921.760, 418.060], ["TopMetal1", 921.760, 342.460], ["TopMetal1", 921.760, 266.860], ["TopMetal1", 921.760, 191.260], ["TopMetal1", 921.760, 115.660], ["TopMetal1", 921.760, 40.060], ["TopMetal1", 846.160, 644.860], ["TopMetal1", 846.160, 569.260], ["TopMetal1", 846.160, 493.660], ["TopMetal1", 846.160, 418.060], ["TopMetal1", 846.160, 342.460], ["TopMetal1", 846.160, 266.860], ["TopMetal1", 846.160, 191.260], ["TopMetal1", 846.160, 115.660], ["TopMetal1", 846.160, 40.060], ["TopMetal1", 770.560, 644.860], ["TopMetal1", 770.560, 569.260], ["TopMetal1", 770.560, 493.660], ["TopMetal1", 770.560, 418.060], ["TopMetal1", 770.560, 342.460], ["TopMetal1", 770.560, 266.860], ["TopMetal1", 770.560, 191.260], ["TopMetal1", 770.560, 115.660], ["TopMetal1", 770.560, 40.060], ["TopMetal1", 694.960, 644.860], ["TopMetal1", 694.960, 569.260], ["TopMetal1", 694.960, 493.660], ["TopMetal1", 694.960, 418.060], ["TopMetal1", 694.960, 342.460], ["TopMetal1", 694.960, 266.860], ["TopMetal1", 694.960, 191.260], ["TopMetal1", 694.960, 115.660], ["TopMetal1", 694.960, 40.060], ["TopMetal1", 619.360, 644.860], ["TopMetal1", 619.360, 569.260], ["TopMetal1", 619.360, 493.660], ["TopMetal1", 619.360, 418.060], ["TopMetal1", 619.360, 342.460], ["TopMetal1", 619.360, 266.860], ["TopMetal1", 619.360, 191.260], ["TopMetal1", 619.360, 115.660], ["TopMetal1", 619.360, 40.060], ["TopMetal1", 543.760, 644.860], ["TopMetal1", 543.760, 569.260], ["TopMetal1", 543.760, 493.660], ["TopMetal1", 543.760, 418.060], ["TopMetal1", 543.760, 342.460], ["TopMetal1", 543.760, 266.860], ["TopMetal1", 543.760, 191.260], ["TopMetal1", 543.760, 115.660], ["TopMetal1", 543.760, 40.060], ["TopMetal1", 468.160, 644.860], ["TopMetal1", 468.160, 569.260], ["TopMetal1", 468.160, 493.660], ["TopMetal1", 468.160, 418.060], ["TopMetal1", 468.160, 342.460], ["TopMetal1", 468.160, 266.860], ["TopMetal1", 468.160, 191.260], ["TopMetal1", 468.160, 115.660], ["TopMetal1", 468.160, 40.060], ["TopMetal1", 392.560, 644.860], ["TopMetal1", 392.560, 569.260], ["TopMetal1", 392.560, 493.660], ["TopMetal1", 392.560, 418.060], ["TopMetal1", 392.560, 342.460], ["TopMetal1", 392.560, 266.860], ["TopMetal1", 392.560, 191.260], ["TopMetal1", 392.560, 115.660], ["TopMetal1", 392.560, 40.060], ["TopMetal1", 316.960, 644.860], ["TopMetal1", 316.960, 569.260], ["TopMetal1", 316.960, 493.660], ["TopMetal1", 316.960, 418.060], ["TopMetal1", 316.960, 342.460], ["TopMetal1", 316.960, 266.860], ["TopMetal1", 316.960, 191.260], ["TopMetal1", 316.960, 115.660], ["TopMetal1", 316.960, 40.060], ["TopMetal1", 241.360, 644.860], ["TopMetal1", 241.360, 569.260], ["TopMetal1", 241.360, 493.660], ["TopMetal1", 241.360, 418.060], ["TopMetal1", 241.360, 342.460], ["TopMetal1", 241.360, 266.860], ["TopMetal1", 241.360, 191.260], ["TopMetal1", 241.360, 115.660], ["TopMetal1", 241.360, 40.060], ["TopMetal1", 165.760, 644.860], ["TopMetal1", 165.760, 569.260], ["TopMetal1", 165.760, 493.660], ["TopMetal1", 165.760, 418.060], ["TopMetal1", 165.760, 342.460], ["TopMetal1", 165.760, 266.860], ["TopMetal1", 165.760, 191.260], ["TopMetal1", 165.760, 115.660], ["TopMetal1", 165.760, 40.060], ["TopMetal1", 90.160, 644.860], ["TopMetal1", 90.160, 569.260], ["TopMetal1", 90.160, 493.660], ["TopMetal1", 90.160, 418.060], ["TopMetal1", 90.160, 342.460], ["TopMetal1", 90.160, 266.860], ["TopMetal1", 90.160, 191.260], ["TopMetal1", 90.160, 115.660], ["TopMetal1", 90.160, 40.060], ["TopMetal1", 14.560, 644.860], ["TopMetal1", 14.560, 569.260], ["TopMetal1", 14.560, 493.660], ["TopMetal1", 14.560, 418.060], ["TopMetal1", 14.560, 342.460], ["TopMetal1", 14.560, 266.860], ["TopMetal1", 14.560, 191.260], ["TopMetal1", 14.560, 115.660], ["TopMetal1", 14.560, 40.060]]
