# Top-level unit tests in Verilator
#   make -f tests/unit/top_verilator.mk unit-top-verilator

TOP_UNIT_BENCHES := top_timebase_tb top_apb_tb top_issue_tb
TOP_VERILATOR_DIR := build/rtl_top/verilator

include tests/unit/top_sources.mk

TOP_VERILATOR_FLAGS := --binary --timing -j 3 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -Itests/unit

.PHONY: unit-top-verilator
unit-top-verilator: $(TOP_UNIT_BENCHES:%=$(TOP_VERILATOR_DIR)/%.log)

$(TOP_VERILATOR_DIR)/%.log: tests/unit/%.sv tests/unit/top_common.svh $(TOP_SOURCES) | $(TOP_VERILATOR_DIR)
	verilator $(TOP_VERILATOR_FLAGS) --top-module $* -Mdir $(TOP_VERILATOR_DIR)/$* \
	  $(TOP_SOURCES) $(TOP_KIT_MODELS) $< > $(TOP_VERILATOR_DIR)/$*.build.log 2>&1 \
	  || (tail -40 $(TOP_VERILATOR_DIR)/$*.build.log; exit 1)
	$(TOP_VERILATOR_DIR)/$*/V$* +verilator+rand+reset+2 > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	@grep -q '^BENCH PASS' $@.tmp || (cat $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep ' passed, ' $@

$(TOP_VERILATOR_DIR):
	mkdir -p $@
