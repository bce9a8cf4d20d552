# Candidate testbench for the lock: a copy of tb/tb_draba_cqm.sv with the bucket drain run added,
# built through tb/bench.mk. Its hand-made mutants go through the rules of
# tests/bench/mutants.mk with the candidate's sources.
#   make candidate-bench             the locked runs and the bucket drain run on the RTL
#   make candidate-mutants           each hand-made mutant must fail its runs with its message
#   make test-candidate-mutants      the target must fail on a patch that changes a comment only
#   make candidate-scrub-starvation  the scrub starvation run, which failed on release 1.2's RTL

CANDIDATE_SOURCES := tests/bench/candidate/tb_draba_cqm.sv
CANDIDATE_DIR := $(BUILD)/candidate
# the runs of sign-off's bench, as design.json lists them
CANDIDATE_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg[6:] for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))') \
  bucket_drain
CANDIDATE_MUTANTS := pop_pending
CANDIDATE_RUNS_pop_pending := bucket_drain
CANDIDATE_TEXT_pop_pending := at two edges a queue

candidate_bench = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_SOURCES=$(CANDIDATE_SOURCES) \
  BENCH_DIR=$(CANDIDATE_DIR)/bench BENCH_JOBS=$(THREADS)
candidate_mutants = $(MAKE) --no-print-directory BENCH_SOURCES=$(CANDIDATE_SOURCES) \
  MUTANT_BUILD=$(CANDIDATE_DIR)/mutants BENCH_MUTANTS="$(CANDIDATE_MUTANTS)" \
  $(foreach name,$(CANDIDATE_MUTANTS) comment_only,MUTANT_RUNS_$(name)="$(CANDIDATE_RUNS_$(name))" \
  MUTANT_TEXT_$(name)="$(CANDIDATE_TEXT_$(name))")

.PHONY: candidate-bench candidate-mutants test-candidate-mutants candidate-scrub-starvation

candidate-bench:
	$(candidate_bench) BENCH_TESTS="$(CANDIDATE_RUNS)" bench

candidate-mutants:
	$(candidate_mutants) bench-mutants

# The comment-only copy must pass the bucket drain run, so the target fails.
CANDIDATE_RUNS_comment_only := bucket_drain
CANDIDATE_TEXT_comment_only := at two edges a queue

test-candidate-mutants:
	mkdir -p $(CANDIDATE_DIR)/mutants
	! $(candidate_mutants) bench-mutant-comment_only > $(CANDIDATE_DIR)/mutants/comment_only.log 2>&1
	grep -q "comment_only: the bucket_drain run misses the mutant" $(CANDIDATE_DIR)/mutants/comment_only.log

# A queue that gets an unshaped charge in the same phase of every slot is never aged by the scrub,
# and its slot time wraps. The run failed on release 1.2's RTL and passes since the scrub fix.
candidate-scrub-starvation:
	$(candidate_bench) BENCH_TESTS=scrub_starvation bench
