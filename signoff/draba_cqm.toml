# Top level: register block, time base, profile lookup and the four port partitions
include = ["signoff/draba_cqm.limits.toml", "signoff/draba_cqm.common.toml"]
design = "design.json"

[files]
synth = "build/draba_cqm/synth.v"
def = "build/draba_cqm/final.def"
gds = "build/draba_cqm/final.gds"

[[macro]]
name = "cqm_port"
lef = "build/cqm_port/views/cqm_port.lef"
gds = "build/cqm_port/final.gds"
lib = { slow = "build/cqm_port/views/cqm_port_slow.lib", typical = "build/cqm_port/views/cqm_port_typ.lib", fast = "build/cqm_port/views/cqm_port_fast.lib" }

# Release 1.1: 1.0's outline, ports, pins and pin order, built from the 1.0 commit by make release-1.0
[frozen]
start = "build/release-1.0/src/build/draba_cqm/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 drops into the chip where 1.0 was placed"

# Release 1.1 goals: power 25% below 1.0, and no more cell area than 1.0 (run record 013)
[[goal]]
figure = "power_mw"
max = 96

# Release 1.2: 1.0's cell area and the spares' own, 18 islands of seven cells
# of 134.3 um2 each (2,417 um2, doc/plan.rst section Spare cells). Release
# 1.4 adds the table reset's own, the 304 um2 by which it grows the
# synthesized top (338,633 to 338,937 um2, make build/draba_cqm/synth.v).
# Release 1.5 adds the access reset, the event buffers' readies on the table
# reset and the choice pulses, 850 um2 of synthesized area (338,937 to
# 339,787 um2).
[[goal]]
figure = "cell_area_um2"
max = 159534

# Aged and grade flags of every flag group and the excess write-back. Each run leaves another queue of every group idle.
[[extra_bench]]
top = "queue_state_tb"
files = ["tests/bench/queue_state_tb.sv"]
plusargs = ["+idle_queue=15", "+idle_queue=0"]
