# Activity of the workload run: register load rates and SRAM enables
#   make -f tests/power/power.mk power-activity

include tb/bench.mk

POWER_DIR ?= build/power
POWER_BINARY := $(POWER_DIR)/obj/V$(BENCH_TOP)
POWER_NETLISTS ?= build/cqm_port/synth.v build/draba_cqm/synth.v
PYTHON ?= python3

.PHONY: power-activity

$(POWER_BINARY): $(BENCH_SOURCES) $(DESIGN_SOURCES) $(KIT_MODELS) tests/power/trace.sv
	@mkdir -p $(POWER_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --trace --Mdir $(POWER_DIR)/obj $(BENCH_SOURCES) tests/power/trace.sv \
	  $(KIT_MODELS) $(DESIGN_SOURCES) > $(POWER_DIR)/build.log 2>&1 || (tail -40 $(POWER_DIR)/build.log; exit 1)

$(POWER_DIR)/workload.vcd: $(POWER_BINARY) $(BENCH_DATA)
	$(POWER_BINARY) +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$@ > $(POWER_DIR)/workload.log 2>&1
	@grep -x 'BENCH PASS' $(POWER_DIR)/workload.log

power-activity: $(POWER_DIR)/workload.vcd $(POWER_NETLISTS)
	$(PYTHON) tests/power/activity.py --vcd $< --scope tb_draba_cqm.dut --partition u_port0 \
	  --partition-netlist $(word 1,$(POWER_NETLISTS)) --top-netlist $(word 2,$(POWER_NETLISTS)) \
	  --output $(POWER_DIR)/activity.txt
	@cat $(POWER_DIR)/activity.txt

# sign-off's per-instance power of each level, by cell class and unit
POWER_SIGNOFF ?= build/signoff
POWER_LEVELS ?= cqm_port draba_cqm

.PHONY: power-classes

power-classes:
	@for level in $(POWER_LEVELS); do \
	  $(PYTHON) tests/power/power_classes.py --instances $(POWER_SIGNOFF)/$$level/power/instances.tsv \
	    --netlist build/$$level/final.v --label $$level || exit 1; \
	done

# flip-flops behind a clock gate in each routed level; the spoiled netlist must fail
GATED_LEVELS ?= build/cqm_port/final.v build/draba_cqm/final.v

.PHONY: gated-share test-gated-share

gated-share:
	@for netlist in $(GATED_LEVELS); do \
	  $(PYTHON) tests/power/gated_share.py --netlist $$netlist --clock clk --clock pclk --label $$netlist || exit 1; \
	done

test-gated-share:
	@if $(PYTHON) tests/power/gated_share.py --netlist tests/cases/gated_share_untraced.v --clock clk --label spoiled > /dev/null 2>&1; \
	  then echo "test-gated-share: FAIL, the untraced clock passed"; exit 1; fi
	@echo "test-gated-share: PASS, the untraced clock fails"
