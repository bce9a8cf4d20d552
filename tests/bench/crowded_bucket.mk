# Short departures behind a crowded wheel bucket, in the simulator
#   make crowded-bucket          crowd of 200 and of 100 per port, with their FIGURE lines
#   make test-crowded-bucket     a phantom queue must fail the run at its end check, and a
#                                bound cut to half must fail the lateness check

include tb/bench.mk

CROWD_BUILD := $(BUILD)/crowded_bucket
CROWD_TOP := crowded_bucket_tb
CROWD_SOURCES := tests/bench/crowded_bucket_tb.sv
CROWD_BINARY := $(CROWD_BUILD)/obj/V$(CROWD_TOP)
CROWD_PERIOD_NS := 7.466
CROWD_SIZES := 200 100
CROWD_PHANTOM := 255

.PHONY: crowded-bucket test-crowded-bucket $(CROWD_SIZES:%=crowded-bucket-%)

$(CROWD_BINARY): $(CROWD_SOURCES) $(DESIGN_SOURCES) $(KIT_MODELS)
	@mkdir -p $(CROWD_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O2 --build-jobs $(THREADS) \
	  --top-module $(CROWD_TOP) --Mdir $(CROWD_BUILD)/obj $(CROWD_SOURCES) $(KIT_MODELS) $(DESIGN_SOURCES) \
	  > $(CROWD_BUILD)/build.log 2>&1 || (tail -40 $(CROWD_BUILD)/build.log; exit 1)

$(CROWD_SIZES:%=crowded-bucket-%): crowded-bucket-%: $(CROWD_BINARY)
	@start=$$(date +%s.%N); \
	$(CROWD_BINARY) +crowd=$* +period_ns=$(CROWD_PERIOD_NS) > $(CROWD_BUILD)/crowd_$*.log 2>&1 || true; \
	end=$$(date +%s.%N); \
	grep '^FIGURE ' $(CROWD_BUILD)/crowd_$*.log || true; \
	printf 'crowd %-4s %-10s %6.1f s\n' $* "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(CROWD_BUILD)/crowd_$*.log | tail -1)" \
	  $$(echo "$$end - $$start" | bc)
	@grep -q -x 'BENCH PASS' $(CROWD_BUILD)/crowd_$*.log || { grep 'ERROR' $(CROWD_BUILD)/crowd_$*.log | head -20; exit 1; }
	@! grep -q '%Error' $(CROWD_BUILD)/crowd_$*.log

crowded-bucket: $(CROWD_SIZES:%=crowded-bucket-%)

# The bench must fail on a queue that it expects but never links, once, with the end check's message
test-crowded-bucket: $(CROWD_BINARY)
	$(CROWD_BINARY) +phantom_queue=$(CROWD_PHANTOM) +period_ns=$(CROWD_PERIOD_NS) > $(CROWD_BUILD)/phantom.log 2>&1 || true
	@grep -x 'BENCH FAIL' $(CROWD_BUILD)/phantom.log
	@grep 'ERROR port 0: queue $(CROWD_PHANTOM) .* never released' $(CROWD_BUILD)/phantom.log
	@test "$$(grep -c 'ERROR' $(CROWD_BUILD)/phantom.log)" = 1 || { echo "the phantom run raised other errors"; grep 'ERROR' $(CROWD_BUILD)/phantom.log; exit 1; }
	$(CROWD_BINARY) +bound_percent=50 +errors_shown=1000 +period_ns=$(CROWD_PERIOD_NS) > $(CROWD_BUILD)/half_bound.log 2>&1 || true
	@grep -x 'BENCH FAIL' $(CROWD_BUILD)/half_bound.log
	@grep 'ERROR port .*released .* edges late, bound' $(CROWD_BUILD)/half_bound.log | head -2
	@grep 'ERROR port .*short departure .* edges late, bound .* queues and' $(CROWD_BUILD)/half_bound.log
