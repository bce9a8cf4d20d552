# Hand-made mutant copies of the RTL, one patch each in tests/cases/mutant_NAME.patch, aimed at
# the queue state checks of the top-level testbench (tb/): the aged flags, the excess
# write-back and the grade flags, at its table read-back after resets (a map write made
# while the table reset is held), and at its in-flight latency cases (the drain hold lanes'
# counters). Each must make the named runs of tb/tb_draba_cqm.sv fail with the named message;
# a mutant that a run misses fails the target. The drain hold patches also delete the shaper's
# assertions, which would otherwise stop the run before the testbench's own checks.
#   make bench-mutants          all seven
#   make bench-mutant-NAME      one of them
#   make test-bench-mutants     the target must fail on a patch that changes a comment only

MUTANT_BUILD := $(BUILD)/bench_mutants
MUTANT_PERIOD_NS := 7.466
BENCH_MUTANTS := aged_compare excess_bit21 grade_compare grades_enable table_reset_write early_count_bit1 late_count_bit0
MUTANT_RUNS_aged_compare := ageing laps
MUTANT_RUNS_excess_bit21 := shaping
MUTANT_RUNS_grade_compare := shaping
MUTANT_RUNS_grades_enable := shaping
MUTANT_RUNS_table_reset_write := table_reset
MUTANT_RUNS_early_count_bit1 := latency
MUTANT_RUNS_late_count_bit0 := latency in_flight
# the failure that each mutant is meant to raise
MUTANT_TEXT_aged_compare := refills as aged
MUTANT_TEXT_excess_bit21 := before slot
MUTANT_TEXT_grade_compare := released with grade
MUTANT_TEXT_grades_enable := released with grade
MUTANT_TEXT_table_reset_write := read of 0x014 returns
MUTANT_TEXT_early_count_bit1 := port 1: queue [0-9]* due in slot
MUTANT_TEXT_late_count_bit0 := the second with credit and a wait of 1

.PHONY: bench-mutants $(BENCH_MUTANTS:%=bench-mutant-%) bench-mutant-comment_only

bench-mutants: $(BENCH_MUTANTS:%=bench-mutant-%)

$(BENCH_MUTANTS:%=bench-mutant-%) bench-mutant-comment_only: bench-mutant-%: tests/cases/mutant_%.patch tb/tb_draba_cqm.sv
	rm -rf $(MUTANT_BUILD)/$*
	mkdir -p $(MUTANT_BUILD)/$*
	cp -r rtl $(MUTANT_BUILD)/$*/
	patch -s -d $(MUTANT_BUILD)/$* -p1 < $<
	$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_JOBS=$(THREADS) \
	  BENCH_DIR=$(MUTANT_BUILD)/$*/bench DESIGN_SOURCES="$$(echo $(MUTANT_BUILD)/$*/rtl/*.sv)"
	@for run in $(MUTANT_RUNS_$*); do \
	  $(MUTANT_BUILD)/$*/bench/obj/Vtb_draba_cqm +test=$$run +period_ns=$(MUTANT_PERIOD_NS) +errors_shown=100000 \
	    > $(MUTANT_BUILD)/$*/$$run.log 2>&1 || true; \
	  printf '%-14s %-8s %-10s %5s "%s" of %s errors\n' $* $$run \
	    "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(MUTANT_BUILD)/$*/$$run.log | tail -1)" \
	    "$$(grep -c 'ERROR.*$(MUTANT_TEXT_$*)' $(MUTANT_BUILD)/$*/$$run.log)" \
	    "$(MUTANT_TEXT_$*)" "$$(grep -c 'ERROR' $(MUTANT_BUILD)/$*/$$run.log)"; \
	done
	@for run in $(MUTANT_RUNS_$*); do \
	  grep -q -x 'BENCH FAIL' $(MUTANT_BUILD)/$*/$$run.log || { echo "$*: the $$run run misses the mutant"; exit 1; }; \
	  grep -q 'ERROR.*$(MUTANT_TEXT_$*)' $(MUTANT_BUILD)/$*/$$run.log || { echo "$*: the $$run run does not report '$(MUTANT_TEXT_$*)'"; exit 1; }; \
	done

# The target must fail on a copy whose patch changes only a comment: the runs then pass.
MUTANT_RUNS_comment_only := shaping
MUTANT_TEXT_comment_only := released with grade

.PHONY: test-bench-mutants

test-bench-mutants:
	mkdir -p $(MUTANT_BUILD)
	! $(MAKE) --no-print-directory bench-mutant-comment_only > $(MUTANT_BUILD)/comment_only.log 2>&1
	grep -q "comment_only: the shaping run misses the mutant" $(MUTANT_BUILD)/comment_only.log
