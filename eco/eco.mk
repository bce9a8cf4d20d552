# Scrub ECO (R6-1): patched copies of the RTL and the testbench, and their runs

ECO_BUILD := $(BUILD)/eco
# The layout pass of the ECO runs with BUILD set to its own folder, and the
# design files of the ECO name the copies in the default build.
ECO_SRC := $(if $(BASE_BUILD),$(BASE_BUILD)/eco/src,$(ECO_BUILD)/src)
ECO_RTL_PATCH := eco/scrub_writes.patch
ECO_BENCH_PATCH := eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_BENCH_SOURCE := $(ECO_SRC)/tb/tb_draba_cqm.sv
ECO_SCRUB_RUNS := scrub_starvation scrub_dropped scrub_duplicate scrub_full_rate
ECO_RUNS := $(shell sed -n 's/^BENCH_TESTS := //p' tb/bench.mk) $(ECO_SCRUB_RUNS)

# Copy folder $(2) into $(1) and apply patch $(3) with exact context. A patch
# that does not apply stops the build and leaves no copy behind.
define eco_copy
	rm -rf $(1)/$(2)
	mkdir -p $(1)
	cp -r $(2) $(1)/
	patch -s -p1 -F 0 -N --no-backup-if-mismatch -d $(1) < $(3) \
	  || { echo "ECO: $(3) does not apply to $(2)/" >&2; rm -rf $(1)/$(2); exit 1; }
endef

# The keys change with the content of the sources and patches, not their dates.
$(ECO_SRC)/rtl.key: FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $(sort $(wildcard rtl/*.sv)) $(ECO_RTL_PATCH)

$(ECO_SRC)/tb.key: FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ tb/tb_draba_cqm.sv $(ECO_BENCH_PATCH)

$(ECO_RTL) &: $(ECO_SRC)/rtl.key
	$(call eco_copy,$(ECO_SRC),rtl,$(ECO_RTL_PATCH))

$(ECO_BENCH_SOURCE): $(ECO_SRC)/tb.key
	$(call eco_copy,$(ECO_SRC),tb,$(ECO_BENCH_PATCH))

eco_bench = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_JOBS=$(THREADS) BENCH_SOURCES=$(ECO_BENCH_SOURCE)

.PHONY: eco-sources eco-bench test-eco-bench

eco-sources: $(ECO_RTL) $(ECO_BENCH_SOURCE)

eco-bench: $(ECO_RTL) $(ECO_BENCH_SOURCE)
	$(eco_bench) BENCH_DIR=$(ECO_BUILD)/bench DESIGN_SOURCES="$(ECO_RTL)" BENCH_TESTS="$(ECO_RUNS)" bench

# Release 1.2's RTL must fail the first three scrub runs, each with its own
# message, and pass the full-rate run. A scrub that retries a held-off queue
# (ECO_RETRY_PATCH, applied to rtl/ instead of the fix) must fail the full-rate
# run. ECO_BASE_SOURCES and ECO_RETRY_PATCH can be pointed elsewhere to see
# each check fail.
ECO_TEST_BUILD ?= $(ECO_BUILD)/test
ECO_BASE_SOURCES ?= $(sort $(wildcard rtl/*.sv))
ECO_RETRY_PATCH ?= eco/tests/scrub_retry.patch
ECO_TEXT_scrub_starvation := refill as aged after an unshaped charge every slot
ECO_TEXT_scrub_dropped := refill as aged after a dropped event every slot
ECO_TEXT_scrub_duplicate := refill as aged after a duplicate link every slot
ECO_TEXT_scrub_full_rate := refill as aged while queue [0-9]* takes charges at full rate
ECO_BASE_FAILS := scrub_starvation scrub_dropped scrub_duplicate

$(ECO_TEST_BUILD)/retry.key: FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $(sort $(wildcard rtl/*.sv)) $(ECO_RETRY_PATCH)

$(ECO_TEST_BUILD)/retry/rtl/cqm_shaper.sv: $(ECO_TEST_BUILD)/retry.key
	$(call eco_copy,$(ECO_TEST_BUILD)/retry,rtl,$(ECO_RETRY_PATCH))

test-eco-bench: $(ECO_BENCH_SOURCE) $(ECO_TEST_BUILD)/retry/rtl/cqm_shaper.sv
	$(eco_bench) BENCH_DIR=$(ECO_TEST_BUILD)/base DESIGN_SOURCES="$(ECO_BASE_SOURCES)" \
	  BENCH_TESTS="$(ECO_SCRUB_RUNS)" $(ECO_SCRUB_RUNS:%=bench-%)
	$(eco_bench) BENCH_DIR=$(ECO_TEST_BUILD)/retry/bench DESIGN_SOURCES="$$(echo $(ECO_TEST_BUILD)/retry/rtl/*.sv)" \
	  BENCH_TESTS=scrub_full_rate bench-scrub_full_rate
	@status=0; \
	for run in $(ECO_BASE_FAILS); do \
	  log=$(ECO_TEST_BUILD)/base/logs/$$run.log; \
	  case $$run in \
	    scrub_starvation) text="$(ECO_TEXT_scrub_starvation)";; \
	    scrub_dropped) text="$(ECO_TEXT_scrub_dropped)";; \
	    scrub_duplicate) text="$(ECO_TEXT_scrub_duplicate)";; \
	  esac; \
	  if grep -q -x 'BENCH FAIL' $$log && grep -q "ERROR.*$$text" $$log; then \
	    echo "base RTL fails $$run: $$(grep -m1 "ERROR.*$$text" $$log)"; \
	  else echo "ECO CHECK FAIL: the base RTL does not fail $$run with '$$text' ($$log)"; status=1; fi; \
	done; \
	log=$(ECO_TEST_BUILD)/base/logs/scrub_full_rate.log; \
	if grep -q -x 'BENCH PASS' $$log; then echo "base RTL passes scrub_full_rate"; \
	else echo "ECO CHECK FAIL: the base RTL fails scrub_full_rate ($$log)"; status=1; fi; \
	log=$(ECO_TEST_BUILD)/retry/bench/logs/scrub_full_rate.log; \
	text="$(ECO_TEXT_scrub_full_rate)"; \
	if grep -q -x 'BENCH FAIL' $$log && grep -q "ERROR.*$$text" $$log; then \
	  echo "retrying scrub fails scrub_full_rate: $$(grep -m1 "ERROR.*$$text" $$log)"; \
	else echo "ECO CHECK FAIL: the retrying scrub does not fail scrub_full_rate with '$$text' ($$log)"; status=1; fi; \
	exit $$status
