# Top-level testbench in Verilator
#   make -f tb/bench.mk bench            build and run every test, with the time of each and of all
#   make -f tb/bench.mk bench-latency    one test

BENCH_DIR ?= build/tb/verilator
BENCH_TOP := tb_draba_cqm
BENCH_SOURCES := tb/tb_draba_cqm.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)
BENCH_TESTS := latency workload laps ageing credit_stall collisions order order_wait shaping registers resets apb_reset_sweep reset_random \
  table_reset \
  scrub_starvation scrub_dropped scrub_duplicate scrub_full_rate catch_up catch_up_lapped in_flight_charge \
  in_flight_link link_burst duplicate_burst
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
	printf '%-16s %-12s %6.2f s\n' $* "$$last" $$(echo "$$end - $$start" | bc); \
	echo "$$end - $$start" | bc > $(BENCH_DIR)/logs/$*.seconds

bench: $(BENCH_TESTS:%=bench-%)
	@printf '%-16s %-12s %6.2f s\n' all "" $$(cat $(BENCH_TESTS:%=$(BENCH_DIR)/logs/%.seconds) | paste -sd+ | bc)
	@! grep -l 'BENCH FAIL\|%Error' $(BENCH_DIR)/logs/*.log

# Listed misses: runs that fail on the design as it stands (README, section
# Status). bench-misses passes while each fails with exactly its listed
# summary line, and fails when one passes or misses by more or less, so that
# the list is brought up to date.
BENCH_MISSES := in_flight
BENCH_MISS_LINE_in_flight := in-flight sweep: 1 of 117 cases beyond 7 edges

.PHONY: bench-misses

bench-misses: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/misses
	@status=0; \
	for run in $(BENCH_MISSES); do \
	  log=$(BENCH_DIR)/misses/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  line=; \
	  case $$run in \
	    in_flight) line="$(BENCH_MISS_LINE_in_flight)";; \
	  esac; \
	  if [ -z "$$line" ]; then \
	    echo "$$run: no summary line listed for it"; status=1; \
	  elif grep -q -x 'BENCH FAIL' $$log && grep -q -x -F "$$line" $$log; then \
	    echo "$$run: listed miss, $$line"; \
	  elif grep -q -x 'BENCH PASS' $$log; then \
	    echo "$$run: passes, so it is no longer a miss ($$log)"; status=1; \
	  else \
	    echo "$$run: fails otherwise than listed, expected '$$line' ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
