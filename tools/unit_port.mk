# Port partition unit testbenches in poppy (four-state), at SLOTS 256 and 128

UNIT_PORT_BENCHES := port_bitmap_tb port_relink_tb port_tb
UNIT_PORT_SLOTS := 256 128
UNIT_PORT_SEEDS := 1 2
UNIT_PORT_OUT := build/rtl_port/unit

.PHONY: unit-port unit-port-poppy unit-port-verilator

unit-port: unit-port-poppy unit-port-verilator

unit-port-verilator:
	UNIT_PORT_OUT=$(UNIT_PORT_OUT) tests/unit/run_verilator.sh

unit-port-poppy:
	@mkdir -p $(UNIT_PORT_OUT)
	@passed=0; failed=0; \
	for bench in $(UNIT_PORT_BENCHES); do \
	  for slots in $(UNIT_PORT_SLOTS); do \
	    for seed in $(UNIT_PORT_SEEDS); do \
	      log=$(UNIT_PORT_OUT)/poppy_$${bench}_$${slots}.seed$$seed.log; \
	      if poppy sim -f tests/unit/port_models.f -f tests/unit/port_rtl.f tests/unit/$$bench.sv \
	          --top $$bench -GSLOTS=$$slots --timescale 1ns/1ps --threads 1 --seed $$seed +seed=$$seed > $$log 2>&1 \
	          && grep -q '^1 passed, 0 failed' $$log; then \
	        echo "PASS $$bench SLOTS=$$slots seed=$$seed"; passed=$$((passed + 1)); \
	      else \
	        echo "FAIL $$bench SLOTS=$$slots seed=$$seed, see $$log"; failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
