# ============================================================================
# c_cases.mk : expected values of stepping C
# ============================================================================

C_BUILD ?= build/c
C_CASES  = $(C_BUILD)/cases

# runs of plusargs.txt, and stall_count for sign-off
C_CASE_RUNS = $(sort stall_count $(shell sed -n 's/^+test=\([a-z_]*\).*/\1/p' $(C_PATCH_DIR)/plusargs.txt))

.PHONY: c-cases

# The patched model writes every run of the C bench, those of A and B included,
# into a folder of its own, so tests/cases keeps the values of A and B. The runs
# are named because the patched model stops on record_rows and record_rate,
# whose PATCH_LATENCY_MAX reads it cannot predict.
c-cases: c-sources
	rm -rf $(C_CASES) && mkdir -p $(C_CASES)
	taskset -c $(CPUS) python3 $(C_BUILD)/src/model/make_cases.py --out $(C_CASES) $(C_CASE_RUNS)
	@test -s $(C_CASES)/marks_depths.hex -a -s $(C_CASES)/mark_resets_regs.hex \
	    || { echo "c-cases: the model wrote no clear-on-read runs"; exit 1; }
