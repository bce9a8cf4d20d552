# The map and profile macros against the core reset: every input pin must be
# reached from rst_n only through registers on clk. The test runs the check on
# release 1.3's RTL, where it must fail on the map's enable.

TABLE_RESET_OUT := $(BUILD)/table_reset
TABLE_RESET_RELEASE := de6b287
TABLE_RESET_EXPECT := u_map.u_macro.A_MEN: reached from the core reset
TABLE_RESET_MACROS := $(sort $(call setting,draba_cqm,MACRO_MASTERS) $(call setting,cqm_port,MACRO_MASTERS))
table_reset_command = $(PYTHON) scripts/table_reset_check.py --root $(1) --list design.json --top draba_cqm \
  --work $(2) --lib $(SLOW_LIB_FILES) $(foreach m,$(TABLE_RESET_MACROS),--lib $(call sram_slow_lib,$(m))) \
  $(foreach b,$(call setting,draba_cqm,SYNTH_BLACKBOXES),--blackbox $(b))

.PHONY: table-reset-check test-table-reset-check

table-reset-check:
	@$(call table_reset_command,.,$(TABLE_RESET_OUT)/rtl)

test-table-reset-check:
	@rm -rf $(TABLE_RESET_OUT)/release && mkdir -p $(TABLE_RESET_OUT)/release/src
	@git archive $(TABLE_RESET_RELEASE) design.json rtl | tar -x -C $(TABLE_RESET_OUT)/release/src
	@if $(call table_reset_command,$(TABLE_RESET_OUT)/release/src,$(TABLE_RESET_OUT)/release/work) \
	    > $(TABLE_RESET_OUT)/release/check.txt 2>&1; then \
	  cat $(TABLE_RESET_OUT)/release/check.txt; \
	  echo "test-table-reset-check: FAIL, the check passes the RTL of $(TABLE_RESET_RELEASE)"; exit 1; \
	fi
	@grep -q -F -- "$(TABLE_RESET_EXPECT)" $(TABLE_RESET_OUT)/release/check.txt \
	  || { cat $(TABLE_RESET_OUT)/release/check.txt; \
	       echo "test-table-reset-check: FAIL, the check fails on $(TABLE_RESET_RELEASE) without the expected message"; exit 1; }
	@echo "ok   $(TABLE_RESET_RELEASE): $$(grep -m1 -F -- '$(TABLE_RESET_EXPECT)' $(TABLE_RESET_OUT)/release/check.txt | cut -c1-100)"
	@echo "test-table-reset-check: PASS"
