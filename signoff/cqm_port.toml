# Port partition, hardened once and placed four times
include = ["signoff/cqm_port.limits.toml", "signoff/cqm_port.common.toml"]
design = "designs/cqm_port.json"

[files]
synth = "build/cqm_port/synth.v"
def = "build/cqm_port/final.def"
gds = "build/cqm_port/final.gds"

# 1.0's outline, ports, pins and pin order, built from the 1.0 commit by make release-1.0
[frozen]
start = "build/release-1.0/src/build/cqm_port/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition keeps 1.0's outline and pins inside the top, which drops into the chip where 1.0 was placed"

# Release 1.1 goals: power 25% below 1.0, and no more cell area than 1.0 (run record 013)
[[goal]]
figure = "power_mw"
max = 19.5

# Release 1.2: 1.0's cell area and the spares' own, 64 islands of seven cells
# of 134.3 um2 each (8,595 um2, doc/plan.rst section Spare cells)
[[goal]]
figure = "cell_area_um2"
max = 430904

# Queue state bench of the top, which reaches the partition as tb_draba_cqm.dut.u_port*
[[extra_bench]]
top = "queue_state_tb"
files = ["rtl/cqm_sram_1p_256x32.sv", "rtl/cqm_apb.sv", "rtl/cqm_regs.sv", "rtl/cqm_timebase.sv", "rtl/cqm_ingress.sv",
         "rtl/cqm_lookup.sv", "rtl/cqm_egress.sv", "rtl/draba_cqm.sv", "tests/bench/queue_state_tb.sv"]
plusargs = ["+idle_queue=15", "+idle_queue=0"]
