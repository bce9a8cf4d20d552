# Candidate top-level testbench (tests/bench/candidate): drop-in replacements for
# tb/tb_draba_cqm.sv and tb/bench.mk that take in the queue state checks.
#   make candidate-bench     build the candidate where it stands and run its twelve runs
#   make candidate-signoff   design, bench, coverage and mutants at both levels on a scratch
#                            copy of the project (build/candidate/project) that has the
#                            candidate in tb/ and no [[extra_bench]], so that the figures are
#                            the testbench's alone, as at a release

CANDIDATE_DIR := tests/bench/candidate
CANDIDATE_BUILD := $(BUILD)/candidate
CANDIDATE_PROJECT := $(CANDIDATE_BUILD)/project
CANDIDATE_CHECKS ?= design,bench,coverage,mutants
CANDIDATE_LEVELS ?= cqm_port draba_cqm

.PHONY: candidate-bench candidate-project candidate-signoff

candidate-bench:
	$(MAKE) --no-print-directory -f $(CANDIDATE_DIR)/bench.mk bench BENCH_SOURCES=$(CANDIDATE_DIR)/tb_draba_cqm.sv \
	  BENCH_DIR=$(CANDIDATE_BUILD)/bench BENCH_JOBS=$(THREADS)

# the project's tracked files as they stand, then the candidate in tb/
candidate-project:
	rm -rf $(CANDIDATE_PROJECT)
	mkdir -p $(CANDIDATE_PROJECT)/build
	git ls-files -z | xargs -0 cp --parents -t $(CANDIDATE_PROJECT)
	cp $(CANDIDATE_DIR)/tb_draba_cqm.sv $(CANDIDATE_DIR)/bench.mk $(CANDIDATE_PROJECT)/tb/
	$(PYTHON) scripts/drop_extra_bench.py $(CANDIDATE_LEVELS:%=$(CANDIDATE_PROJECT)/signoff/%.toml)

candidate-signoff: candidate-project
	@for level in $(CANDIDATE_LEVELS); do \
	  start=$$(date +%s); \
	  (cd $(CANDIDATE_PROJECT) && $(SIGNOFF) run signoff/$$level.toml --only $(CANDIDATE_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level > build/$$level.signoff.log 2>&1); \
	  echo "$$level: $$(tail -1 $(CANDIDATE_PROJECT)/build/$$level.signoff.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@! grep -L 'SIGNOFF PARTIAL' $(CANDIDATE_LEVELS:%=$(CANDIDATE_PROJECT)/build/%.signoff.log) | grep .

# Hand-made mutant copies of the RTL, one patch each in tests/cases/candidate_NAME.patch, for
# the checks that the candidate adds: each must make the named runs of the candidate fail.
# The locked testbench is built on the same copies for comparison; its verdicts are printed
# and not judged.
CANDIDATE_PERIOD_NS := 7.466
CANDIDATE_MUTANTS := aged_compare excess_bit21 grade_compare grades_enable
CANDIDATE_MUTANT_RUNS_aged_compare := ageing laps
CANDIDATE_MUTANT_RUNS_excess_bit21 := shaping
CANDIDATE_MUTANT_RUNS_grade_compare := shaping
CANDIDATE_MUTANT_RUNS_grades_enable := shaping
# the failure that each mutant is meant to raise
CANDIDATE_MUTANT_TEXT_aged_compare := refills as aged
CANDIDATE_MUTANT_TEXT_excess_bit21 := before slot
CANDIDATE_MUTANT_TEXT_grade_compare := released with grade
CANDIDATE_MUTANT_TEXT_grades_enable := released with grade

.PHONY: candidate-mutants $(CANDIDATE_MUTANTS:%=candidate-mutant-%)

candidate-mutants: $(CANDIDATE_MUTANTS:%=candidate-mutant-%)

$(CANDIDATE_MUTANTS:%=candidate-mutant-%): candidate-mutant-%: tests/cases/candidate_%.patch
	rm -rf $(CANDIDATE_BUILD)/mutant_$*
	mkdir -p $(CANDIDATE_BUILD)/mutant_$*
	cp -r rtl $(CANDIDATE_BUILD)/mutant_$*/
	patch -s -d $(CANDIDATE_BUILD)/mutant_$* -p1 < $<
	@for bench in candidate locked; do \
	  if [ $$bench = candidate ]; then source=$(CANDIDATE_DIR)/tb_draba_cqm.sv; else source=tb/tb_draba_cqm.sv; fi; \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_SOURCES=$$source BENCH_JOBS=$(THREADS) \
	    BENCH_DIR=$(CANDIDATE_BUILD)/mutant_$*/$$bench DESIGN_SOURCES="$$(echo $(CANDIDATE_BUILD)/mutant_$*/rtl/*.sv)" || exit 1; \
	  for run in $(CANDIDATE_MUTANT_RUNS_$*); do \
	    $(CANDIDATE_BUILD)/mutant_$*/$$bench/obj/Vtb_draba_cqm +test=$$run +period_ns=$(CANDIDATE_PERIOD_NS) +errors_shown=100000 \
	      > $(CANDIDATE_BUILD)/mutant_$*/$$bench/$$run.log 2>&1 || true; \
	    printf '%-14s %-9s %-8s %-10s %5s "%s" of %s errors\n' $* $$bench $$run \
	      "$$(grep -x 'BENCH PASS\|BENCH FAIL' $(CANDIDATE_BUILD)/mutant_$*/$$bench/$$run.log | tail -1)" \
	      "$$(grep -c 'ERROR.*$(CANDIDATE_MUTANT_TEXT_$*)' $(CANDIDATE_BUILD)/mutant_$*/$$bench/$$run.log)" \
	      "$(CANDIDATE_MUTANT_TEXT_$*)" "$$(grep -c 'ERROR' $(CANDIDATE_BUILD)/mutant_$*/$$bench/$$run.log)"; \
	  done; \
	done
	@for run in $(CANDIDATE_MUTANT_RUNS_$*); do \
	  grep -q -x 'BENCH FAIL' $(CANDIDATE_BUILD)/mutant_$*/candidate/$$run.log || { echo "$*: the candidate's $$run run misses the mutant"; exit 1; }; \
	  grep -q 'ERROR.*$(CANDIDATE_MUTANT_TEXT_$*)' $(CANDIDATE_BUILD)/mutant_$*/candidate/$$run.log || { echo "$*: the candidate's $$run run does not report '$(CANDIDATE_MUTANT_TEXT_$*)'"; exit 1; }; \
	done

# The scratch copy's configurations must lose their [[extra_bench]] tables; a configuration
# that has none (the locked limits) must be refused.
.PHONY: test-drop-extra-bench

test-drop-extra-bench:
	mkdir -p $(CANDIDATE_BUILD)/drop_test
	cp signoff/draba_cqm.toml signoff/draba_cqm.limits.toml $(CANDIDATE_BUILD)/drop_test/
	$(PYTHON) scripts/drop_extra_bench.py $(CANDIDATE_BUILD)/drop_test/draba_cqm.toml
	! grep -q extra_bench $(CANDIDATE_BUILD)/drop_test/draba_cqm.toml
	! $(PYTHON) scripts/drop_extra_bench.py $(CANDIDATE_BUILD)/drop_test/draba_cqm.limits.toml
