# Top-level testbench in Verilator
#   make -f tb/bench.mk bench            build and run every test
#   make -f tb/bench.mk bench-latency    one test

BENCH_DIR ?= build/tb/verilator
BENCH_TOP := tb_draba_cqm
BENCH_SOURCES := tb/tb_draba_cqm.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)
BENCH_TESTS := latency workload laps credit_stall collisions order shaping registers resets apb_reset_sweep reset_random
BENCH_PERIOD_NS ?= 7.466
BENCH_JOBS ?= 3

DESIGN_SOURCES ?= $(sort $(wildcard rtl/*.sv))
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS ?= $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module $(BENCH_TOP) -DFUNCTIONAL --build-jobs $(BENCH_JOBS) -O2
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build $(BENCH_TESTS:%=bench-%)

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(DESIGN_SOURCES) $(KIT_MODELS)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) $(KIT_MODELS) $(DESIGN_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(BENCH_TESTS:%=bench-%): bench-%: $(BENCH_BINARY) $(BENCH_DATA)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- \|^\s*$$' $(BENCH_DIR)/logs/$*.log | tail -1); \
	printf '%-16s %-12s %6.2f s\n' $* "$$last" $$(echo "$$end - $$start" | bc)

bench: $(BENCH_TESTS:%=bench-%)
	@! grep -l 'BENCH FAIL\|%Error' $(BENCH_DIR)/logs/*.log
