# Checks of the routed block beyond sign-off, with the timer and simulator that run them

CHECK_TIMER := laypnr
CHECK_SIMULATOR := poppy
CHECK_TIMEOUT := timeout 900

CHECK_OUT ?= $(BUILD)/checks
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_PARTITION := cqm_port
CHECK_TOP := draba_cqm
CHECK_PARTITION_NETLIST ?= $(BUILD)/cqm_port/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/draba_cqm/final.v
CHECK_SPEF_INSTANCES ?= u_port0 u_port1 u_port2 u_port3
CHECK_PARTITION_PORTS_SDC ?= constraints/cqm_port.ports.sdc
FEEDTHROUGH_BUDGET_NS := 0.8
# Skew windows across the level boundary, capture less launch clock arrival in ns,
# northbound from the top's registers into the partitions and southbound back
CLOCK_SKEW_NORTH_NS ?= -2.73 0.16
CLOCK_SKEW_SOUTH_NS ?= -1.69 0.35

# Routed levels, and the parasitics that the final stage extracts and scales for
# each corner (CORNER stands for its name).
CHECK_LEVEL_FILES := $(BUILD)/cqm_port/final.def $(BUILD)/draba_cqm/final.def
CHECK_PARTITION_SPEF ?= $(BUILD)/cqm_port/final/final_CORNER.spef
CHECK_TOP_SPEF ?= $(BUILD)/draba_cqm/final/final_CORNER.spef

CHECK_MACROS := $(sort $(call setting,cqm_port,MACRO_MASTERS) $(call setting,draba_cqm,MACRO_MASTERS))
CHECK_LEFS := $(TECH_LEF) $(SC_LEF) $(foreach macro,$(CHECK_MACROS),$(call sram_lef,$(macro)))
check_libs = $(CELL_LIB_$(1)) $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

CHECK_KIT_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The simulator's build of the netlists takes about 170 MB, so each run removes its own.
CHECK_SIM_FLAGS := --threads 1 --build-threads $(THREADS) -nospecify +define+FUNCTIONAL

.PHONY: flat-timing budget-table clock-report scan-shift xcheck test-checks clock-gate-distance

# distance of each clock gate from its registers in both routed levels
clock-gate-distance: $(CHECK_LEVEL_FILES)
	@mkdir -p $(CHECK_OUT)/gates
	@LEVEL_DEF=$(BUILD)/$(CHECK_PARTITION)/final.def CHECK_LEFS="$(CHECK_LEFS)" \
	  $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit -threads 2 scripts/clock_gate_distance.tcl > $(CHECK_OUT)/gates/$(CHECK_PARTITION).log 2>&1 \
	  || { tail -3 $(CHECK_OUT)/gates/$(CHECK_PARTITION).log; exit 1; }
	@LEVEL_DEF=$(BUILD)/$(CHECK_TOP)/final.def CHECK_LEFS="$(CHECK_LEFS) $(BUILD)/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef" \
	  $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit -threads 2 scripts/clock_gate_distance.tcl > $(CHECK_OUT)/gates/$(CHECK_TOP).log 2>&1 \
	  || { tail -3 $(CHECK_OUT)/gates/$(CHECK_TOP).log; exit 1; }
	@grep -h -A5 'clock gates, distance' $(CHECK_OUT)/gates/$(CHECK_PARTITION).log $(CHECK_OUT)/gates/$(CHECK_TOP).log

# flat timing: one session for each mode and corner
define flat_session_rules
$(CHECK_OUT)/flat/$(1)_$(2)/figures.txt: $(CHECK_LEVEL_FILES) FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "== flat timing, $(1) mode, $(2) corner"
	@CHECK_DIR=$$(@D) CHECK_MODE=$(1) CHECK_SDC=constraints/$(CHECK_TOP).$(1).sdc \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(call check_libs,$(2))" \
	  PARTITION=$(CHECK_PARTITION) TOP=$(CHECK_TOP) \
	  PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  SPEF_INSTANCES="$(CHECK_SPEF_INSTANCES)" PARTITION_SPEF=$(subst CORNER,$(2),$(CHECK_PARTITION_SPEF)) \
	  TOP_SPEF=$(subst CORNER,$(2),$(CHECK_TOP_SPEF)) PARTITION_PORTS_SDC=$(CHECK_PARTITION_PORTS_SDC) \
	  $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit -threads $(THREADS) scripts/flat_timing.tcl > $$(@D)/log 2>&1 \
	  || { grep -E 'ERROR|Error' $$(@D)/log | head -5; tail -3 $$(@D)/log; echo "flat-timing: FAIL, session $(1) $(2), log $$(@D)/log"; exit 1; }
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session_rules,$(mode),$(corner)))))

FLAT_FIGURES := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat/$(mode)_$(corner)/figures.txt))

flat-timing: $(FLAT_FIGURES)
	@$(PYTHON) scripts/flat_summary.py --dir $(CHECK_OUT)/flat --corners $(CHECK_CORNERS) --modes $(CHECK_MODES) \
	  --feedthrough-budget $(FEEDTHROUGH_BUDGET_NS)

# the partition's port budget table, with the flat slack of each group in every placement
BUDGET_TABLE ?= doc/port_budgets.rst
budget-table: flat-timing
	@$(PYTHON) scripts/budget_table.py --csv $(CHECK_OUT)/flat/flat.csv --sdc constraints/$(CHECK_PARTITION).func.sdc \
	  --ports-sdc $(CHECK_PARTITION_PORTS_SDC) --partition $(CHECK_PARTITION) \
	  --setup-corner $(firstword $(CHECK_CORNERS)) --hold-corner $(lastword $(CHECK_CORNERS)) \
	  --feedthrough 'nb_in_*:nb_out_*' --feedthrough 'sb_in_*:sb_out_*' \
	  --feedthrough-budget $(FEEDTHROUGH_BUDGET_NS) --output $(BUDGET_TABLE)

clock-report: $(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat/func_$(corner)/figures.txt)
	@mkdir -p $(CHECK_OUT)/clock
	@$(PYTHON) scripts/clock_report.py --flat $(CHECK_OUT)/flat --corners $(CHECK_CORNERS) \
	  --north-skew $(CLOCK_SKEW_NORTH_NS) --south-skew $(CLOCK_SKEW_SOUTH_NS) --output $(CHECK_OUT)/clock

# scan shift of the routed netlists, with the chain lengths traced from them
$(CHECK_OUT)/scan/chains.svh: $(CHECK_LEVEL_FILES) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_chains.py --top-netlist $(BUILD)/draba_cqm/final.v --partition-netlist $(BUILD)/cqm_port/final.v \
	  --top-synchronizers $(BUILD)/draba_cqm/synth/synchronizers.txt \
	  --partition-synchronizers $(BUILD)/cqm_port/synth/synchronizers.txt \
	  --json $(CHECK_OUT)/scan/chains.json --svh $@ > $(CHECK_OUT)/scan/chains.txt || { cat $(CHECK_OUT)/scan/chains.txt; rm -f $@; exit 1; }

scan-shift: $(CHECK_OUT)/scan/chains.svh
	@cat $(CHECK_OUT)/scan/chains.txt
	@rm -rf $(CHECK_OUT)/scan/simulator; status=0; $(CHECK_TIMEOUT) $(CHECK_SIMULATOR) sim $(CHECK_SIM_FLAGS) --cache $(CHECK_OUT)/scan/simulator \
	  -I$(CHECK_OUT)/scan $(CHECK_KIT_MODELS) \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
	  > $(CHECK_OUT)/scan/simulation.log 2>&1 || status=$$?; echo "exit $$status" >> $(CHECK_OUT)/scan/simulation.log; \
	  rm -rf $(CHECK_OUT)/scan/simulator
	@$(PYTHON) scripts/sim_verdict.py --log $(CHECK_OUT)/scan/simulation.log --name scan-shift --pass 'SCAN PASS' \
	  --summary $(CHECK_OUT)/scan/summary.txt

# four-state run from X after reset
XCHECK_CASE_SOURCE ?=
xcheck: $(CHECK_LEVEL_FILES)
	@rm -rf $(CHECK_OUT)/xcheck/simulator && mkdir -p $(CHECK_OUT)/xcheck
	@status=0; $(CHECK_TIMEOUT) $(CHECK_SIMULATOR) sim $(CHECK_SIM_FLAGS) --cache $(CHECK_OUT)/xcheck/simulator \
	  $(if $(XCHECK_CASE_SOURCE),+define+XCHECK_CASE) \
	  $(CHECK_KIT_MODELS) $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) tests/xcheck/xcheck_tb.sv $(XCHECK_CASE_SOURCE) \
	  --top xcheck_tb --seed 1 > $(CHECK_OUT)/xcheck/simulation.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $(CHECK_OUT)/xcheck/simulation.log; rm -rf $(CHECK_OUT)/xcheck/simulator
	@$(PYTHON) scripts/sim_verdict.py --log $(CHECK_OUT)/xcheck/simulation.log --name xcheck --pass 'XCHECK PASS' \
	  --summary $(CHECK_OUT)/xcheck/summary.txt

# Each case spoils an input of one check, which must then fail with the case's message.
CHECK_CASES := $(wildcard tests/cases/flat_*.json tests/cases/scan_*.json tests/cases/xcheck_*.json)
test-checks: $(CHECK_LEVEL_FILES)
	@$(PYTHON) scripts/check_cases.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  --build $(BUILD) --out $(BUILD)/checks/cases $(CHECK_CASES)

# one command a check, for the sign-off hook
CHECK_COMMANDS := $(foreach target,flat-timing clock-report scan-shift xcheck,$(MAKE)\ --no-print-directory\ -f\ $(firstword $(MAKEFILE_LIST))\ $(target))
