# Top level: register block, time base, profile lookup and the four port partitions
include = "signoff/draba_cqm.limits.toml"
design = "design.json"

[files]
synth = "build/draba_cqm/synth.v"
def = "build/draba_cqm/final.def"
gds = "build/draba_cqm/final.gds"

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

[[macro]]
name = "cqm_port"
lef = "build/cqm_port/views/cqm_port.lef"
gds = "build/cqm_port/final.gds"
lib = { slow = "build/cqm_port/views/cqm_port_slow.lib", typical = "build/cqm_port/views/cqm_port_typ.lib", fast = "build/cqm_port/views/cqm_port_fast.lib" }

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*"]
reason = "each partition releases rst_n through its own two-flop reset synchronizer, checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both asserted asynchronously and released by two-flop reset synchronizers, rst_n on clk and on pclk, presetn on pclk"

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
