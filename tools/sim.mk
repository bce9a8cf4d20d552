# Top-level testbench in the four-state simulator (poppy)
#   make -f tools/sim.mk sim-bench           every test, four states
#   make -f tools/sim.mk sim-random-start    random two-state start of the design, then both resets
#   make -f tools/sim.mk sim-extra-bench     the queue state bench in Verilator, each of its runs

include tb/bench.mk

SIM_DIR ?= build/tb/poppy
SIM_SEED ?= 1
SIM_RANDOM_SEEDS ?= 1 2 3
SIM_FLAGS := --threads 1 --build-threads $(BENCH_JOBS) --cache $(SIM_DIR)/cache +define+FUNCTIONAL

.PHONY: sim-bench sim-random-start $(BENCH_TESTS:%=sim-%)

$(SIM_DIR)/files.f: $(BENCH_SOURCES) $(DESIGN_SOURCES) $(KIT_MODELS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_SOURCES) $(KIT_MODELS) $(DESIGN_SOURCES) > $@

$(BENCH_TESTS:%=sim-%): sim-%: $(SIM_DIR)/files.f $(BENCH_DATA)
	@poppy sim $(SIM_FLAGS) -f $< --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	  echo "exit $$?" >> $(SIM_DIR)/$*.log; \
	  printf '%-16s %-10s %s\n' $* "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_DIR)/$*.log | tail -1)" "$$(tail -1 $(SIM_DIR)/$*.log)"

# a run passes when it prints BENCH PASS and the simulator exits 0, so a failed assertion inside the design counts
sim-bench: $(BENCH_TESTS:%=sim-%)
	@! grep -L -x 'exit 0' $(BENCH_TESTS:%=$(SIM_DIR)/%.log) | grep .
	@! grep -l 'BENCH FAIL' $(BENCH_TESTS:%=$(SIM_DIR)/%.log)

sim-random-start: $(SIM_DIR)/files.f $(BENCH_DATA)
	@for seed in $(SIM_RANDOM_SEEDS); do \
	  poppy sim $(SIM_FLAGS) -f $< --top $(BENCH_TOP) --seed $$seed \
	    --two-state=random:$$seed --two-state-module draba_cqm \
	    +test=reset_random +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/random_start_$$seed.log 2>&1; \
	  echo "exit $$?" >> $(SIM_DIR)/random_start_$$seed.log; \
	  printf 'random start %-4s %-10s %s\n' $$seed "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(SIM_DIR)/random_start_$$seed.log | tail -1)" \
	    "$$(tail -1 $(SIM_DIR)/random_start_$$seed.log)"; \
	done
	@! grep -L -x 'exit 0' $(SIM_DIR)/random_start_*.log | grep .
	@! grep -L -x 'BENCH PASS' $(SIM_DIR)/random_start_*.log | grep .

# Random two-state start with both resets low from time zero: a gated register
# with a reset then sees neither a reset edge nor, if its gate is shut, a clock.
RESET_START_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_START_SOURCES ?= $(DESIGN_SOURCES)

.PHONY: sim-reset-start

$(SIM_DIR)/reset_start.f: tests/reset/reset_start_tb.sv $(RESET_START_SOURCES) $(KIT_MODELS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' tests/reset/reset_start_tb.sv $(KIT_MODELS) $(RESET_START_SOURCES) > $@

sim-reset-start: $(SIM_DIR)/reset_start.f
	@for seed in $(RESET_START_SEEDS); do \
	  poppy sim $(SIM_FLAGS) -f $< --top reset_start_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module draba_cqm > $(SIM_DIR)/reset_start_$$seed.log 2>&1; \
	  echo "exit $$?" >> $(SIM_DIR)/reset_start_$$seed.log; \
	  printf 'reset start %-4s %-18s %s\n' $$seed "$$(grep -x 'RESET START PASS\|RESET START FAIL' $(SIM_DIR)/reset_start_$$seed.log | tail -1)" \
	    "$$(tail -1 $(SIM_DIR)/reset_start_$$seed.log)"; \
	done
	@! grep -L -x 'exit 0' $(RESET_START_SEEDS:%=$(SIM_DIR)/reset_start_%.log) | grep .
	@! grep -L -x 'RESET START PASS' $(RESET_START_SEEDS:%=$(SIM_DIR)/reset_start_%.log) | grep .

# Queue state bench (aged and grade flags of every flag group, excess write-back) in Verilator.
# Each run leaves a different queue of every group idle and takes about 14 s.
EXTRA_BENCH_TOP := queue_state_tb
EXTRA_BENCH_SOURCES := tests/bench/queue_state_tb.sv
EXTRA_BENCH_RUNS := idle_queue=15 idle_queue=0
EXTRA_BENCH_DIR ?= build/tb/queue_state
EXTRA_BENCH_BINARY := $(EXTRA_BENCH_DIR)/obj/V$(EXTRA_BENCH_TOP)

.PHONY: sim-extra-bench

$(EXTRA_BENCH_BINARY): $(EXTRA_BENCH_SOURCES) $(DESIGN_SOURCES) $(KIT_MODELS)
	@mkdir -p $(EXTRA_BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 --build-jobs $(BENCH_JOBS) \
	  --top-module $(EXTRA_BENCH_TOP) --Mdir $(EXTRA_BENCH_DIR)/obj $(EXTRA_BENCH_SOURCES) $(KIT_MODELS) $(DESIGN_SOURCES) \
	  > $(EXTRA_BENCH_DIR)/build.log 2>&1 || (tail -40 $(EXTRA_BENCH_DIR)/build.log; exit 1)

sim-extra-bench: $(EXTRA_BENCH_BINARY)
	@for run in $(EXTRA_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(EXTRA_BENCH_BINARY) +$$run +period_ns=$(BENCH_PERIOD_NS) > $(EXTRA_BENCH_DIR)/$$run.log 2>&1; \
	  echo "exit $$?" >> $(EXTRA_BENCH_DIR)/$$run.log; \
	  end=$$(date +%s.%N); \
	  printf '%-16s %-10s %6.1f s\n' $$run "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(EXTRA_BENCH_DIR)/$$run.log | tail -1)" \
	    $$(echo "$$end - $$start" | bc); \
	done
	@! grep -L -x 'exit 0' $(EXTRA_BENCH_RUNS:%=$(EXTRA_BENCH_DIR)/%.log) | grep .
	@! grep -L -x 'BENCH PASS' $(EXTRA_BENCH_RUNS:%=$(EXTRA_BENCH_DIR)/%.log) | grep .
	@! grep -l 'BENCH FAIL\|%Error' $(EXTRA_BENCH_RUNS:%=$(EXTRA_BENCH_DIR)/%.log)
