# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_DIR    ?= $(BUILD)/ci
CI_CHECKS ?= design,bench,coverage,mutants

.PHONY: ci ci-function ci-lock ci-early ci-extra-bench

# ---------------------------------------------------------------- lock
# The lock of every configuration, judged by the exit status of the sign-off
# command alone. Where no lock stands beside the checkout the command compares
# nothing and fails its run, so this step fails there too: a lock that was
# not compared is not a pass.
LOCK_CONFIGS ?= signoff/jtb.toml signoff/jtb_b.toml signoff/jtb_c.toml signoff/jtb_fast.toml

ci-lock:
	@mkdir -p $(CI_DIR)
	@failed=0; \
	for config in $(LOCK_CONFIGS); do \
	    signoff run $$config --only lock -j 1 --out $(CI_DIR)/lock-$$(basename $$config .toml) || failed=1; \
	done; \
	test $$failed -eq 0

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF) --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff-function

# ---------------------------------------------------------------- extra bench runs
# Sign-off judges the twelve runs of the main bench alone, so the record buffer
# run that must pass is judged here. Its companion record_rate fails as a
# listed miss and is left to make sim.
ci-extra-bench:
	$(MAKE) --no-print-directory sim-verilator SIM_RUNS=test=record_rows SIM_DIR=$(CI_DIR)/sim SIM_CPUS=$(CPUS)

# ---------------------------------------------------------------- early sign-off runs
# A is judged on its own global placement in ci-flow. B and C are ECOs on the
# routed A and have no placement of their own, so their constraints and limits
# are judged on the global placement of A, and C takes its design description
# from the patched sources. The fast grade is built to its own global placement.
EARLY_CONFIGS ?= signoff/jtb_b.toml signoff/jtb_c.toml

ci-early: $(BUILD)/3_1_global.odb c-sources
	@mkdir -p $(CI_DIR)
	@failed=0; \
	for config in $(EARLY_CONFIGS); do \
	    taskset -c $(CPUS) signoff run $$config -j $(THREADS) --early $(PLACED_DEF) \
	        --out $(CI_DIR)/early-$$(basename $$config .toml) || failed=1; \
	done; \
	$(MAKE) --no-print-directory early-fast || failed=1; \
	test $$failed -eq 0

# Each step runs even when an earlier one fails, so one landing reports every
# miss; the summary line counts the steps.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-function ci-extra-bench check-grade-design check-markers check-cell-access test-spares ci-flow ci-early equiv proofs test-eco; do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
