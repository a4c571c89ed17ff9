# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_DIR    ?= $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-lock

# The locked limits of every other configuration, the fast grade's among them.
# Where the sign-off command finds no lock to compare with, it calls the check
# not applicable, and this step accepts that as ci-function does.
LOCK_CONFIGS ?= signoff/jtb_b.toml signoff/jtb_c.toml signoff/jtb_fast.toml

ci-lock:
	@mkdir -p $(CI_DIR)
	@failed=0; \
	for config in $(LOCK_CONFIGS); do \
	    result=$$(signoff run $$config --only lock -j 1 --out $(CI_DIR)/lock-$$(basename $$config .toml) 2>&1); \
	    echo "$$result" | grep -E '^(PASS|FAIL|ERROR|SIGNOFF)'; \
	    if echo "$$result" | grep -q '^PASS  lock'; then :; \
	    elif echo "$$result" | grep -q 'not applicable: lock' && ! echo "$$result" | grep -qE '^(FAIL|ERROR)'; then \
	        echo "lock of $$config not applicable here, as for $(SIGNOFF) in ci-function"; \
	    else echo "lock check of $$config did not pass"; failed=1; fi; \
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
	for step in ci-function ci-lock check-grade-design check-markers check-cell-access test-spares ci-flow equiv proofs test-eco; do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
