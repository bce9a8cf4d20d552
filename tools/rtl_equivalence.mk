# Equivalence of the RTL of each level against the RTL of release 1.0, with
# scan_en at 0. The partition is proved whole, and the top takes the partition
# as a box. SRAMs are boxes at both levels.

RTL_EQUIVALENCE_OUT := $(BUILD)/rtl_equivalence
RTL_EQUIVALENCE_RELEASE := $(RELEASE_1_0_DIR)/src
override RTL_EQUIVALENCE_THREADS := 4
RTL_EQUIVALENCE_WALL_SECONDS ?= 900
RUN_RTL_EQUIVALENCE = $(PYTHON) tools/rtl_equivalence.py
RTL_EQUIVALENCE_FILES := tools/rtl_equivalence.py tools/rtl_equivalence.mk

RTL_EQUIVALENCE_LIST_cqm_port := designs/cqm_port.json
RTL_EQUIVALENCE_LIST_draba_cqm := design.json
rtl_equivalence_libs = $(SLOW_LIB_FILES) $(foreach m,$(call setting,$(1),MACRO_MASTERS),$(call sram_slow_lib,$(m)))

# proof of level $(1) on the tree $(2), with further options $(3)
rtl_equivalence_command = $(RUN_RTL_EQUIVALENCE) --top $(1) --list $(RTL_EQUIVALENCE_LIST_$(1)) \
  --source $(2) --release $(RTL_EQUIVALENCE_RELEASE) \
  $(foreach lib,$(call rtl_equivalence_libs,$(1)),--lib $(lib)) \
  $(foreach b,$(call setting,$(1),SYNTH_BLACKBOXES),--blackbox $(b)) \
  $(foreach c,$(call setting,$(1),EQUIVALENCE_CLOCKS),--clock $(c)) \
  --constant scan_en=0 --race-hold --threads $(RTL_EQUIVALENCE_THREADS) --wall-seconds $(RTL_EQUIVALENCE_WALL_SECONDS) $(3)

.PHONY: rtl-equivalence test-rtl-equivalence $(foreach level,$(LEVELS),$(level).rtl-equivalence)

define rtl_equivalence_rules
$(RTL_EQUIVALENCE_OUT)/$(1)/key: $(RTL_EQUIVALENCE_RELEASE)/.commit FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(RTL_EQUIVALENCE_LIST_$(1)) $(RTL_FILES_$(1)) $(RTL_EQUIVALENCE_RELEASE)/.commit \
	  $(RTL_EQUIVALENCE_FILES) $(call rtl_equivalence_libs,$(1)) tools/tools.mk $(FLOW)/$(1)/config.mk \
	  "TOOLS=$(TOOL_VERSIONS)" "THREADS=$(RTL_EQUIVALENCE_THREADS)" "WALL_SECONDS=$(RTL_EQUIVALENCE_WALL_SECONDS)"

$(RTL_EQUIVALENCE_OUT)/$(1)/passed: $(RTL_EQUIVALENCE_OUT)/$(1)/key
	@echo "== $(1) RTL against release 1.0"
	@rm -f $$@
	$(call rtl_equivalence_command,$(1),.,--output $(RTL_EQUIVALENCE_OUT)/$(1)/work)
	@date > $$@

$(1).rtl-equivalence: $(RTL_EQUIVALENCE_OUT)/$(1)/passed
endef
$(foreach level,$(LEVELS),$(eval $(call rtl_equivalence_rules,$(level))))

rtl-equivalence: $(foreach level,$(LEVELS),$(level).rtl-equivalence)

# Each case is a level and a patch that spoils a copy of the RTL. The case passes
# only where the proof against the release finds a difference.
RTL_EQUIVALENCE_CASES := cqm_port:tests/cases/rtl_equivalence_gate_misses_clear.patch
case_level = $(word 1,$(subst :, ,$(1)))
case_patch = $(word 2,$(subst :, ,$(1)))
case_name = $(basename $(notdir $(call case_patch,$(1))))

define rtl_equivalence_case_rules
.PHONY: test-rtl-equivalence.$(2)
test-rtl-equivalence.$(2): $(RTL_EQUIVALENCE_RELEASE)/.commit
	@echo "== $(1) RTL against release 1.0, spoiled by $(3)"
	@rm -rf $(RTL_EQUIVALENCE_OUT)/cases/$(2) && mkdir -p $(RTL_EQUIVALENCE_OUT)/cases/$(2)/src
	@cp -r rtl designs design.json $(RTL_EQUIVALENCE_OUT)/cases/$(2)/src/
	@patch --batch --forward --no-backup-if-mismatch -p1 -d $(RTL_EQUIVALENCE_OUT)/cases/$(2)/src < $(3) \
	  || { echo "FAIL $(2): the patch does not apply"; exit 1; }
	$(call rtl_equivalence_command,$(1),$(RTL_EQUIVALENCE_OUT)/cases/$(2)/src,--output $(RTL_EQUIVALENCE_OUT)/cases/$(2)/work --expect not-equivalent)
endef
$(foreach case,$(RTL_EQUIVALENCE_CASES),$(eval $(call rtl_equivalence_case_rules,$(call case_level,$(case)),$(call case_name,$(case)),$(call case_patch,$(case)))))

test-rtl-equivalence: $(foreach case,$(RTL_EQUIVALENCE_CASES),test-rtl-equivalence.$(call case_name,$(case)))
