# Sources of the top-level unit tests

TOP_RTL := \
  rtl/cqm_apb.sv \
  rtl/cqm_regs.sv \
  rtl/cqm_timebase.sv \
  rtl/cqm_ingress.sv \
  rtl/cqm_lookup.sv \
  rtl/cqm_egress.sv \
  rtl/draba_cqm.sv \
  rtl/cqm_clock_gate.sv \
  rtl/cqm_sync.sv \
  rtl/cqm_reset_sync.sv \
  rtl/cqm_sram_1p_256x32.sv \
  rtl/cqm_sram_1p_256x64.sv \
  rtl/cqm_sram_2p_256x16.sv

# The partition's own sources once it exists, else a behavioural stand-in
# kept outside the repository.
PORT_RTL ?= $(if $(wildcard rtl/cqm_port.sv),$(wildcard rtl/*_pkg.sv) $(filter-out $(TOP_RTL) $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv)),build/rtl_top/cqm_port.sv)

TOP_SOURCES := $(TOP_RTL) $(PORT_RTL)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_KIT_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
