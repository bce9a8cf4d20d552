# Port partition of release 1.3: release 1.2's routed layout with the scrub
# fix on its spare cells (eco/scrub_writes.patch, eco/cqm_port.rules)
include = ["signoff/cqm_port.limits.toml", "signoff/cqm_port.common.toml"]
name = "cqm_port-eco"
design = "$design"

# make eco-proof-base points both at release 1.2's RTL and synthesis, against
# which the proofs of the fixed netlist must fail.
[vars]
design = "designs/cqm_port-eco.json"
synth = "build/eco/cqm_port/synth.v"

[files]
synth = "$synth"
def = "build/eco/cqm_port/final.def"
gds = "build/eco/cqm_port/final.gds"

# A metal-only change: every cell of 1.2, spares and fill cells included, keeps
# its place and size, and the layers that the ECO leaves alone keep their wires
# and vias (doc/plan.rst, section Scrub fix).
[frozen]
start = "build/cqm_port/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes metal only, so that 1.2's base layers stay and the partition drops in where 1.2 was placed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Release 1.2's goals: power 25% below 1.0, and 1.0's cell area with the spares' own
[[goal]]
figure = "power_mw"
max = 19.5

[[goal]]
figure = "cell_area_um2"
max = 430904

# Queue state bench of the top, which reaches the partition as tb_draba_cqm.dut.u_port*
[[extra_bench]]
top = "queue_state_tb"
files = ["build/eco/src/rtl/cqm_sram_1p_256x32.sv", "build/eco/src/rtl/cqm_apb.sv", "build/eco/src/rtl/cqm_regs.sv",
         "build/eco/src/rtl/cqm_timebase.sv", "build/eco/src/rtl/cqm_ingress.sv", "build/eco/src/rtl/cqm_lookup.sv",
         "build/eco/src/rtl/cqm_egress.sv", "build/eco/src/rtl/draba_cqm.sv", "tests/bench/queue_state_tb.sv"]
plusargs = ["+idle_queue=15", "+idle_queue=0"]
