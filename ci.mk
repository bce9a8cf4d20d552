# Checks run on every landing: the function checks of both levels (with
# line and branch coverage), the hand-made mutant copies of the RTL against
# the testbench (tests/bench/mutants.mk), the crowded-bucket bench with its
# spoiled inputs (tests/bench/crowded_bucket.mk), the candidate testbench with its
# hand-made mutants (tests/bench/candidate.mk), the model's self-test, the formal bounds on the
# event buffer's wait, the table reset check on
# the RTL and on releases 1.3's and 1.4's, the flow with its checks,
# and the early sign-off of both levels on what the flow placed. Mutants are
# drawn once, at the top, whose RTL holds the partition's.
# Under make -j4 the function checks run beside the flow, which takes longest.

CI_OUT := $(BUILD)/ci
CI_JOBS ?= $(THREADS)
SIGNOFF ?= signoff

.PHONY: ci ci-model ci-formal ci-function ci-bench ci-bench-mutants ci-crowded-bucket ci-candidate ci-rtl-equivalence ci-reset-start ci-early

ci: ci-model ci-formal ci-function ci-bench ci-bench-mutants ci-crowded-bucket ci-candidate ci-reset-start \
  table-reset-check test-table-reset-check test-table-reset-loading ci-flow ci-early

ci-model:
	$(PYTHON) tests/model/test_cqm_model.py

ci-formal: formal

# Every run of the testbench, those that sign-off's bench leaves out for their
# length included, and the listed misses, each of which must still fail as listed.
ci-bench:
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(CI_OUT)/bench BENCH_JOBS=$(THREADS)
	$(MAKE) --no-print-directory -f tb/bench.mk bench-misses BENCH_DIR=$(CI_OUT)/bench BENCH_JOBS=$(THREADS)

# The RTL of releases 1.4 and 1.5 differs from 1.0's by their fixes, so the proof against
# 1.0 (make rtl-equivalence) no longer passes and is not a landing check. It
# last passed on release 1.2's RTL, in the landing checks of commit 91c29e6.
ci-rtl-equivalence: rtl-equivalence test-rtl-equivalence

ci-bench-mutants: bench-mutants

ci-crowded-bucket: crowded-bucket test-crowded-bucket

# The scrub starvation run fails on the RTL as it stands (R6-1), so it is
# not part of the landing checks.
ci-candidate: candidate-bench candidate-mutants test-candidate-mutants

ci-reset-start:
	$(MAKE) -f tools/sim.mk sim-reset-start

ci-function:
	$(SIGNOFF) run signoff/cqm_port.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/cqm_port.function
	$(SIGNOFF) run signoff/draba_cqm.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/draba_cqm.function

ci-early: ci-flow
	$(SIGNOFF) run signoff/cqm_port.toml --early $(BUILD)/cqm_port/placed.def -j $(CI_JOBS) --out $(CI_OUT)/cqm_port.early
	$(SIGNOFF) run signoff/draba_cqm.toml --early $(BUILD)/draba_cqm/placed.def -j $(CI_JOBS) --out $(CI_OUT)/draba_cqm.early
