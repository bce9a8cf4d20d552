# Top level of release 1.3: release 1.2's routed top, unchanged, around the
# partition with the scrub fix
include = ["signoff/draba_cqm.limits.toml", "signoff/draba_cqm.common.toml"]
design = "design-eco.json"

# The top's RTL is that of 1.2, so its synthesized netlist is 1.2's.
[files]
synth = "build/draba_cqm/synth.v"
def = "build/eco/draba_cqm/final.def"
gds = "build/eco/draba_cqm/final.gds"

[[macro]]
name = "cqm_port"
lef = "build/eco/cqm_port/views/cqm_port.lef"
gds = "build/eco/cqm_port/final.gds"
lib = { slow = "build/eco/cqm_port/views/cqm_port_slow.lib", typical = "build/eco/cqm_port/views/cqm_port_typ.lib", fast = "build/eco/cqm_port/views/cqm_port_fast.lib" }

# Nothing of the top's own placement and routing changes: cells, wires and
# vias on every layer are those of 1.2. Its GDS differs from 1.2's by the
# partition's, and by the top's metal fill, which keeps off the nets under
# 0.6 ns of setup slack where 1.2 kept off those under 0.3 ns (the APB read
# path, doc/plan.rst section Scrub fix). The DEF holds no fill, so this
# table cannot see that change.
[frozen]
start = "build/draba_cqm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes metal only, inside the partition, so the top stays as 1.2 placed and routed it"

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
max = 96

[[goal]]
figure = "cell_area_um2"
max = 158380

# Aged and grade flags of every flag group and the excess write-back. Each run leaves another queue of every group idle.
[[extra_bench]]
top = "queue_state_tb"
files = ["tests/bench/queue_state_tb.sv"]
plusargs = ["+idle_queue=15", "+idle_queue=0"]
