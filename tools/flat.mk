# Flat netlist of the top with its four partitions inlined, written by gatesyn from the
# routed netlists and proved equal to them by eqcheck

FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP := draba_cqm
FLAT_PARTITION := cqm_port
FLAT_PARTITION_NETLIST ?= $(BUILD)/cqm_port/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/draba_cqm/final.v
# the routed DEF rules also copy the netlists above
FLAT_LEVEL_FILES ?= $(BUILD)/cqm_port/final.def $(BUILD)/draba_cqm/final.def
FLAT_MACROS := $(sort $(call setting,cqm_port,MACRO_MASTERS) $(call setting,draba_cqm,MACRO_MASTERS))
FLAT_LIBS := $(SLOW_LIB_FILES) $(foreach macro,$(FLAT_MACROS),$(call sram_slow_lib,$(macro)))
FLAT_CLOCKS := $(call setting,draba_cqm,EQUIVALENCE_CLOCKS)
FLAT_WALL_SECONDS ?= 900

# The netlist under check. A test case points it at a spoiled copy.
FLAT_NETLIST := $(FLAT_OUT)/draba_cqm.v
FLAT_CANDIDATE ?= $(FLAT_NETLIST)

.PHONY: flat-netlist flat-equivalence test-flat-netlist

$(FLAT_NETLIST): $(FLAT_LEVEL_FILES) tools/flatten.tcl FORCE
	@mkdir -p $(@D)
	@echo "== flat netlist of $(FLAT_TOP)"
	@start=$$(date +%s%N); \
	FLAT_LIBS="$(FLAT_LIBS)" FLAT_TOP=$(FLAT_TOP) FLAT_SOURCES="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_OUTPUT=$@ \
	  $(SYNTHESIS_TOOL) tools/flatten.tcl > $(@D)/flatten.log 2>&1 \
	  || { tail -20 $(@D)/flatten.log; echo "flat-netlist: FAIL, log $(@D)/flatten.log"; exit 1; }; \
	echo "$$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(@D)/flatten_time.txt; \
	echo "written $@ in $$(cat $(@D)/flatten_time.txt)"

# every cell of both levels under its flat name, with the netlist's figures
flat-netlist: $(FLAT_CANDIDATE)
	@$(PYTHON) scripts/flat_figures.py --flat $(FLAT_CANDIDATE) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	  --top-netlist $(FLAT_TOP_NETLIST) --partition $(FLAT_PARTITION) --top $(FLAT_TOP) \
	  $(foreach macro,$(FLAT_MACROS),--macro $(macro)) --output $(FLAT_OUT)/figures.txt

flat-equivalence: flat-netlist
	@echo "== flat netlist against the routed levels"
	@$(PYTHON) tools/flat_equivalence.py --top $(FLAT_TOP) \
	  --golden $(FLAT_PARTITION_NETLIST) --golden $(FLAT_TOP_NETLIST) --candidate $(FLAT_CANDIDATE) \
	  --output $(FLAT_OUT)/equivalence $(foreach lib,$(FLAT_LIBS),--lib $(lib)) \
	  $(foreach clock,$(FLAT_CLOCKS),--clock $(clock)) --threads $(THREADS) --wall-seconds $(FLAT_WALL_SECONDS)

# Each case spoils a copy of the flat netlist, and its target must then fail with the
# case's message.
FLAT_CASES := $(wildcard tests/cases/flatten_*.json)
test-flat-netlist: $(FLAT_NETLIST)
	@$(PYTHON) scripts/check_cases.py --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  --build $(BUILD) --source flat=$(FLAT_NETLIST) --out $(FLAT_OUT)/cases $(FLAT_CASES)
