# Top level: modes, budgets, macros, crossings and power, shared by the
# sign-off of each release's layout

# The kit's density rules, on the filled GDS, partitions included
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/draba_cqm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/draba_cqm.shift.sdc"]

[timing]
max_fanout = 8
max_delay_ns = 7.466

# In scan shift the functional ports keep their functional budgets, which the 40 ns
# period meets with room to spare.
[[timing.port]]
name = ["evt*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rel*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*"]
reason = "each partition releases rst_n through its own two-flop reset synchronizer, checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both asserted asynchronously and released by two-flop reset synchronizers, rst_n on clk and on pclk, presetn on pclk"

# u_table_reset_sync samples the core reset through D on clk, the clock of the
# flop that drives it, so the search finds no crossing there, and an entry for
# it would match none and fail. Its two flops are a synchronizer all the same.
# They stay out of the scan chains, as those of every cqm_reset_sync do.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb.acknowledge*"]
to = ["u_apb.u_request_sync.first_stage*", "u_apb.u_acknowledge_sync.first_stage*"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.read_hold*", "u_apb.error_hold*"]
reason = "held write, address, data and strobes are copied under the synchronized request, and the held read data and error under the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["pprot", "paddr[0]", "paddr[1]"]
reason = "the interface ignores the APB protection attributes and the byte offset of the address"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, so the RTL only declares the scan ports"

[power]
workload = "test=workload"
# Feed points: both ends of each TopMetal2 strap, where chip power arrives.
# make feed-points prints them from the routed layout.
sources.VDD = [["TopMetal2", 1.000, 3309.760], ["TopMetal2", 1529.000, 3309.760], ["TopMetal2", 1.000, 3234.160], ["TopMetal2", 1529.000, 3234.160], ["TopMetal2", 1.000, 3158.560], ["TopMetal2", 1529.000, 3158.560], ["TopMetal2", 1.000, 3082.960], ["TopMetal2", 1529.000, 3082.960], ["TopMetal2", 1.000, 3007.360], ["TopMetal2", 1529.000, 3007.360], ["TopMetal2", 1.000, 2931.760], ["TopMetal2", 1529.000, 2931.760], ["TopMetal2", 1.000, 2856.160], ["TopMetal2", 1529.000, 2856.160], ["TopMetal2", 1.000, 2780.560], ["TopMetal2", 1529.000, 2780.560], ["TopMetal2", 1.000, 2704.960], ["TopMetal2", 1529.000, 2704.960], ["TopMetal2", 1.000, 2629.360], ["TopMetal2", 1529.000, 2629.360], ["TopMetal2", 1.000, 2553.760], ["TopMetal2", 1529.000, 2553.760], ["TopMetal2", 1.000, 2478.160], ["TopMetal2", 1529.000, 2478.160], ["TopMetal2", 1.000, 2402.560], ["TopMetal2", 1529.000, 2402.560], ["TopMetal2", 1.000, 2326.960], ["TopMetal2", 1529.000, 2326.960], ["TopMetal2", 1.000, 2251.360], ["TopMetal2", 1529.000, 2251.360], ["TopMetal2", 1.000, 2175.760], ["TopMetal2", 1529.000, 2175.760], ["TopMetal2", 1.000, 2100.160], ["TopMetal2", 1529.000, 2100.160], ["TopMetal2", 1.000, 2024.560], ["TopMetal2", 1529.000, 2024.560], ["TopMetal2", 1.000, 1948.960], ["TopMetal2", 1529.000, 1948.960], ["TopMetal2", 1.000, 1873.360], ["TopMetal2", 1529.000, 1873.360], ["TopMetal2", 1.000, 1797.760], ["TopMetal2", 1529.000, 1797.760], ["TopMetal2", 1.000, 1722.160], ["TopMetal2", 1529.000, 1722.160], ["TopMetal2", 1.000, 1646.560], ["TopMetal2", 1529.000, 1646.560], ["TopMetal2", 1.000, 1570.960], ["TopMetal2", 1529.000, 1570.960], ["TopMetal2", 1.000, 1495.360], ["TopMetal2", 1529.000, 1495.360], ["TopMetal2", 1.000, 1419.760], ["TopMetal2", 1529.000, 1419.760], ["TopMetal2", 1.000, 1344.160], ["TopMetal2", 1529.000, 1344.160], ["TopMetal2", 1.000, 1268.560], ["TopMetal2", 1529.000, 1268.560], ["TopMetal2", 1.000, 1192.960], ["TopMetal2", 1529.000, 1192.960], ["TopMetal2", 1.000, 1117.360], ["TopMetal2", 1529.000, 1117.360], ["TopMetal2", 1.000, 1041.760], ["TopMetal2", 1529.000, 1041.760], ["TopMetal2", 1.000, 966.160], ["TopMetal2", 1529.000, 966.160], ["TopMetal2", 1.000, 890.560], ["TopMetal2", 1529.000, 890.560], ["TopMetal2", 1.000, 814.960], ["TopMetal2", 1529.000, 814.960], ["TopMetal2", 1.000, 739.360], ["TopMetal2", 1529.000, 739.360], ["TopMetal2", 1.000, 663.760], ["TopMetal2", 1529.000, 663.760], ["TopMetal2", 1.000, 588.160], ["TopMetal2", 1529.000, 588.160], ["TopMetal2", 1.000, 512.560], ["TopMetal2", 1529.000, 512.560], ["TopMetal2", 1.000, 436.960], ["TopMetal2", 1529.000, 436.960], ["TopMetal2", 1.000, 361.360], ["TopMetal2", 1529.000, 361.360], ["TopMetal2", 1.000, 285.760], ["TopMetal2", 1529.000, 285.760], ["TopMetal2", 1.000, 210.160], ["TopMetal2", 1529.000, 210.160], ["TopMetal2", 1.000, 134.560], ["TopMetal2", 1529.000, 134.560], ["TopMetal2", 1.000, 58.960], ["TopMetal2", 1529.000, 58.960]]
sources.VSS = [["TopMetal2", 1.000, 3271.960], ["TopMetal2", 1529.000, 3271.960], ["TopMetal2", 1.000, 3196.360], ["TopMetal2", 1529.000, 3196.360], ["TopMetal2", 1.000, 3120.760], ["TopMetal2", 1529.000, 3120.760], ["TopMetal2", 1.000, 3045.160], ["TopMetal2", 1529.000, 3045.160], ["TopMetal2", 1.000, 2969.560], ["TopMetal2", 1529.000, 2969.560], ["TopMetal2", 1.000, 2893.960], ["TopMetal2", 1529.000, 2893.960], ["TopMetal2", 1.000, 2818.360], ["TopMetal2", 1529.000, 2818.360], ["TopMetal2", 1.000, 2742.760], ["TopMetal2", 1529.000, 2742.760], ["TopMetal2", 1.000, 2667.160], ["TopMetal2", 1529.000, 2667.160], ["TopMetal2", 1.000, 2591.560], ["TopMetal2", 1529.000, 2591.560], ["TopMetal2", 1.000, 2515.960], ["TopMetal2", 1529.000, 2515.960], ["TopMetal2", 1.000, 2440.360], ["TopMetal2", 1529.000, 2440.360], ["TopMetal2", 1.000, 2364.760], ["TopMetal2", 1529.000, 2364.760], ["TopMetal2", 1.000, 2289.160], ["TopMetal2", 1529.000, 2289.160], ["TopMetal2", 1.000, 2213.560], ["TopMetal2", 1529.000, 2213.560], ["TopMetal2", 1.000, 2137.960], ["TopMetal2", 1529.000, 2137.960], ["TopMetal2", 1.000, 2062.360], ["TopMetal2", 1529.000, 2062.360], ["TopMetal2", 1.000, 1986.760], ["TopMetal2", 1529.000, 1986.760], ["TopMetal2", 1.000, 1911.160], ["TopMetal2", 1529.000, 1911.160], ["TopMetal2", 1.000, 1835.560], ["TopMetal2", 1529.000, 1835.560], ["TopMetal2", 1.000, 1759.960], ["TopMetal2", 1529.000, 1759.960], ["TopMetal2", 1.000, 1684.360], ["TopMetal2", 1529.000, 1684.360], ["TopMetal2", 1.000, 1608.760], ["TopMetal2", 1529.000, 1608.760], ["TopMetal2", 1.000, 1533.160], ["TopMetal2", 1529.000, 1533.160], ["TopMetal2", 1.000, 1457.560], ["TopMetal2", 1529.000, 1457.560], ["TopMetal2", 1.000, 1381.960], ["TopMetal2", 1529.000, 1381.960], ["TopMetal2", 1.000, 1306.360], ["TopMetal2", 1529.000, 1306.360], ["TopMetal2", 1.000, 1230.760], ["TopMetal2", 1529.000, 1230.760], ["TopMetal2", 1.000, 1155.160], ["TopMetal2", 1529.000, 1155.160], ["TopMetal2", 1.000, 1079.560], ["TopMetal2", 1529.000, 1079.560], ["TopMetal2", 1.000, 1003.960], ["TopMetal2", 1529.000, 1003.960], ["TopMetal2", 1.000, 928.360], ["TopMetal2", 1529.000, 928.360], ["TopMetal2", 1.000, 852.760], ["TopMetal2", 1529.000, 852.760], ["TopMetal2", 1.000, 777.160], ["TopMetal2", 1529.000, 777.160], ["TopMetal2", 1.000, 701.560], ["TopMetal2", 1529.000, 701.560], ["TopMetal2", 1.000, 625.960], ["TopMetal2", 1529.000, 625.960], ["TopMetal2", 1.000, 550.360], ["TopMetal2", 1529.000, 550.360], ["TopMetal2", 1.000, 474.760], ["TopMetal2", 1529.000, 474.760], ["TopMetal2", 1.000, 399.160], ["TopMetal2", 1529.000, 399.160], ["TopMetal2", 1.000, 323.560], ["TopMetal2", 1529.000, 323.560], ["TopMetal2", 1.000, 247.960], ["TopMetal2", 1529.000, 247.960], ["TopMetal2", 1.000, 172.360], ["TopMetal2", 1529.000, 172.360], ["TopMetal2", 1.000, 96.760], ["TopMetal2", 1529.000, 96.760], ["TopMetal2", 1.000, 21.160], ["TopMetal2", 1529.000, 21.160]]
