# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_DIR    ?= $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-lock

# The locked limits of every other configuration, the fast grade's among them
LOCK_CONFIGS ?= signoff/jtb_b.toml signoff/jtb_c.toml signoff/jtb_fast.toml

ci-lock:
	@mkdir -p $(CI_DIR)
	@failed=0; \
	for config in $(LOCK_CONFIGS); do \
	    result=$$(signoff run $$config --only lock -j 1 --out $(CI_DIR)/lock-$$(basename $$config .toml) 2>&1); \
	    echo "$$result" | grep -E '^(PASS|FAIL|ERROR|SIGNOFF)'; \
	    echo "$$result" | grep -q '^PASS  lock' || { echo "lock check of $$config did not pass"; failed=1; }; \
	done; \
	test $$failed -eq 0

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF) --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff-function

# Each step runs even when an earlier one fails, so one landing reports every
# miss; the summary line counts the steps.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-function ci-lock check-markers check-cell-access test-spares ci-flow equiv proofs test-eco; do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
