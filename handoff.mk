# Pin order of the routed top for chip integration, and its check

PIN_ORDER_DEF := $(BUILD)/draba_cqm/final.def
PIN_ORDER := $(BUILD)/draba_cqm/final/pin_order.txt
pin_order_command = $(PYTHON) scripts/pin_order.py --settings $(FLOW)/draba_cqm/config.mk

.PHONY: pin-order test-pin-order

pin-order: $(PIN_ORDER_DEF)
	@mkdir -p $(dir $(PIN_ORDER))
	@$(pin_order_command) --def $(PIN_ORDER_DEF) --output $(PIN_ORDER)
	@$(pin_order_command) --check $(PIN_ORDER) --def $(PIN_ORDER_DEF)

# Each case spoils a copy of the routed DEF, or the pin order written from it.
# The check must fail on it with the message that the case expects.
PIN_ORDER_CASES := $(wildcard tests/cases/pin_order_*.json)
PIN_ORDER_TESTS := $(BUILD)/pin_order_tests

test-pin-order: $(PIN_ORDER_DEF)
	@mkdir -p $(PIN_ORDER_TESTS)
	@test -n "$(PIN_ORDER_CASES)" || { echo "test-pin-order: FAIL, no case in tests/cases"; exit 1; }
	@for case in $(PIN_ORDER_CASES); do \
	  name=$$(basename $$case .json); \
	  expect=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  $(PYTHON) tests/cases/pin_order_mutate.py $$case $(PIN_ORDER_DEF) $(PIN_ORDER_TESTS)/$$name.def || exit 1; \
	  if { $(pin_order_command) --def $(PIN_ORDER_TESTS)/$$name.def --output $(PIN_ORDER_TESTS)/$$name.txt \
	       && $(PYTHON) tests/cases/pin_order_mutate.py $$case --listing $(PIN_ORDER_TESTS)/$$name.txt \
	       && $(pin_order_command) --check $(PIN_ORDER_TESTS)/$$name.txt --def $(PIN_ORDER_TESTS)/$$name.def; \
	     } > $(PIN_ORDER_TESTS)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad pin order"; exit 1; \
	  fi; \
	  if ! grep -q -F -- "$$expect" $(PIN_ORDER_TESTS)/$$name.log; then \
	    echo "FAIL $$name: the check failed without the expected message"; cat $(PIN_ORDER_TESTS)/$$name.log; exit 1; \
	  fi; \
	  echo "ok   $$name: $$(grep -m1 -F -- "$$expect" $(PIN_ORDER_TESTS)/$$name.log)"; \
	  rm -f $(PIN_ORDER_TESTS)/$$name.def; \
	done
