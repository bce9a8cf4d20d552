# Spare cell islands of both routed levels, and the spoiled cases of their report

SPARE_SETTINGS_cqm_port ?= $(FLOW)/cqm_port/config.mk
SPARE_SETTINGS_draba_cqm ?= $(FLOW)/draba_cqm/config.mk
spare_report_command = $(PYTHON) scripts/spare_report.py --level $(1) --def $(2) --settings $(SPARE_SETTINGS_$(1)) \
  $(foreach lef,$(call gds_lefs,$(1)),--lef $(lef)) $(if $(SPARE_TAKEN_$(1)),--taken $(SPARE_TAKEN_$(1)))

.PHONY: spare-report test-spare-report

# Both levels are reported even when the first fails.
spare-report: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) $(PARTITION_LEF)
	@status=0; \
	$(foreach level,$(LEVELS),mkdir -p $(BUILD)/$(level)/final; \
	  $(call spare_report_command,$(level),$(BUILD)/$(level)/final.def) | tee $(BUILD)/$(level)/final/spare_report.txt || status=1;) \
	exit $$status

# Each case spoils a copy of the partition's routed DEF, which must pass as it
# is or fail with exactly its listed summary line (SPARE_UNSPOILED_MISS, the
# open item of signoff/pending). The report must fail on every copy with the
# message that the case expects, and with a summary line other than the
# unspoiled DEF's, so that no case passes on the listed failure alone.
SPARE_CASES := $(wildcard tests/cases/spares_*.json)
SPARE_TESTS := $(BUILD)/spare_tests
SPARE_UNSPOILED_MISS := spare-report: FAIL 2 cells beyond 100 um of a complete island

test-spare-report: $(BUILD)/cqm_port/final.def
	@mkdir -p $(SPARE_TESTS)
	@test -n "$(SPARE_CASES)" || { echo "test-spare-report: FAIL, no case in tests/cases"; exit 1; }
	@if $(call spare_report_command,cqm_port,$(BUILD)/cqm_port/final.def) > $(SPARE_TESTS)/unspoiled.txt 2>&1; then \
	  echo "ok   unspoiled: $$(tail -1 $(SPARE_TESTS)/unspoiled.txt)"; \
	elif [ "$$(tail -1 $(SPARE_TESTS)/unspoiled.txt)" = "$(SPARE_UNSPOILED_MISS)" ]; then \
	  echo "ok   unspoiled, a listed miss: $$(tail -1 $(SPARE_TESTS)/unspoiled.txt)"; \
	else \
	  cat $(SPARE_TESTS)/unspoiled.txt; echo "test-spare-report: FAIL, the unspoiled DEF fails otherwise than listed"; exit 1; \
	fi
	@for case in $(SPARE_CASES); do \
	  name=$$(basename $$case .json); \
	  expect=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  $(PYTHON) tests/cases/spares_mutate.py $$case $(BUILD)/cqm_port/final.def $(SPARE_TESTS)/$$name.def || exit 1; \
	  if $(call spare_report_command,cqm_port,$(SPARE_TESTS)/$$name.def) > $(SPARE_TESTS)/$$name.txt 2>&1; then \
	    echo "FAIL $$name: the report passed a bad DEF"; exit 1; \
	  fi; \
	  if ! grep -q -F -- "$$expect" $(SPARE_TESTS)/$$name.txt; then \
	    echo "FAIL $$name: the report failed without the expected message"; cat $(SPARE_TESTS)/$$name.txt; exit 1; \
	  fi; \
	  if [ "$$(tail -1 $(SPARE_TESTS)/$$name.txt)" = "$$(tail -1 $(SPARE_TESTS)/unspoiled.txt)" ]; then \
	    echo "FAIL $$name: the report fails as on the unspoiled DEF"; exit 1; \
	  fi; \
	  echo "ok   $$name: $$(tail -1 $(SPARE_TESTS)/$$name.txt)"; \
	  rm -f $(SPARE_TESTS)/$$name.def; \
	done
