# Top-level unit tests in the four-state simulator (poppy)
#   make -f tools/unit_top.mk unit-top

TOP_UNIT_BENCHES := top_timebase_tb top_apb_tb top_issue_tb
TOP_UNIT_DIR := build/rtl_top/poppy
TOP_UNIT_SEED ?= 1
SIMULATION_TOOL ?= poppy

include tests/unit/top_sources.mk

.PHONY: unit-top
unit-top: $(TOP_UNIT_BENCHES:%=$(TOP_UNIT_DIR)/%.log)

$(TOP_UNIT_DIR)/%.log: tests/unit/%.sv tests/unit/top_common.svh $(TOP_SOURCES) | $(TOP_UNIT_DIR)
	$(SIMULATION_TOOL) sim --threads 1 -Itests/unit +define+FUNCTIONAL $(TOP_SOURCES) $(TOP_KIT_MODELS) $< \
	  --top $* --seed $(TOP_UNIT_SEED) > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	@grep -q '^BENCH PASS' $@.tmp || (cat $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep ' passed, ' $@

$(TOP_UNIT_DIR):
	mkdir -p $@
