# Port partition, hardened once and placed four times
include = "signoff/cqm_port.limits.toml"
design = "designs/cqm_port.json"

[files]
synth = "build/cqm_port/synth.v"
def = "build/cqm_port/final.def"
gds = "build/cqm_port/final.gds"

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
