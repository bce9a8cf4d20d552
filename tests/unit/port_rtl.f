rtl/cqm_pkg.sv
rtl/cqm_clock_gate.sv
rtl/cqm_reset_sync.sv
rtl/cqm_sram_1p_256x64.sv
rtl/cqm_sram_2p_256x16.sv
rtl/cqm_bitmap.sv
rtl/cqm_relink.sv
rtl/cqm_shaper.sv
rtl/cqm_release.sv
rtl/cqm_port_bus.sv
rtl/cqm_port.sv
