# The map and profile macros against the core reset: every input pin must be
# reached from rst_n only through registers on clk, and neither those
# registers nor the registers that load them may take an input that the core
# reset changes between clk edges. The tests run the check on older RTL, where
# it must fail: on release 1.3's at the map's enable, and on release 1.4's at
# the table index, which loaded from the APB access on the core reset.

TABLE_RESET_OUT := $(BUILD)/table_reset
TABLE_RESET_RELEASE := de6b287
TABLE_RESET_EXPECT := u_map.u_macro.A_MEN: reached from the core reset
TABLE_RESET_LOADING_RELEASE := 3d071f3
TABLE_RESET_LOADING_EXPECT := u_map.u_macro.A_ADDR: register u_regs.table_index takes the core reset between clk edges at its data, from u_apb.access (asynchronous reset)
TABLE_RESET_MACROS := $(sort $(call setting,draba_cqm,MACRO_MASTERS) $(call setting,cqm_port,MACRO_MASTERS))
table_reset_command = $(PYTHON) scripts/table_reset_check.py --root $(1) --list design.json --top draba_cqm \
  --work $(2) --lib $(SLOW_LIB_FILES) $(foreach m,$(TABLE_RESET_MACROS),--lib $(call sram_slow_lib,$(m))) \
  $(foreach b,$(call setting,draba_cqm,SYNTH_BLACKBOXES),--blackbox $(b))

# $(1) target, $(2) commit, $(3) line that the check must print there
define table_reset_test
	@rm -rf $(TABLE_RESET_OUT)/$(2) && mkdir -p $(TABLE_RESET_OUT)/$(2)/src
	@git archive $(2) design.json rtl | tar -x -C $(TABLE_RESET_OUT)/$(2)/src
	@if $(call table_reset_command,$(TABLE_RESET_OUT)/$(2)/src,$(TABLE_RESET_OUT)/$(2)/work) \
	    > $(TABLE_RESET_OUT)/$(2)/check.txt 2>&1; then \
	  cat $(TABLE_RESET_OUT)/$(2)/check.txt; \
	  echo "$(1): FAIL, the check passes the RTL of $(2)"; exit 1; \
	fi
	@grep -q -F -- "$(3)" $(TABLE_RESET_OUT)/$(2)/check.txt \
	  || { cat $(TABLE_RESET_OUT)/$(2)/check.txt; \
	       echo "$(1): FAIL, the check fails on $(2) without the expected message"; exit 1; }
	@echo "ok   $(2): $$(grep -m1 -F -- '$(3)' $(TABLE_RESET_OUT)/$(2)/check.txt | cut -c1-100)"
	@echo "$(1): PASS"
endef

.PHONY: table-reset-check test-table-reset-check test-table-reset-loading

table-reset-check:
	@$(call table_reset_command,.,$(TABLE_RESET_OUT)/rtl)

test-table-reset-check:
	$(call table_reset_test,$@,$(TABLE_RESET_RELEASE),$(TABLE_RESET_EXPECT))

test-table-reset-loading:
	$(call table_reset_test,$@,$(TABLE_RESET_LOADING_RELEASE),$(TABLE_RESET_LOADING_EXPECT))
