# ============================================================================
# c_faults.mk : planted faults of the C RTL against the C bench
# ============================================================================

C_FAULT_DIR    ?= eco/c/faults
C_FAULT_BUILD   = $(C_BUILD)/faults
C_FAULT_CPUS   ?= $(CPUS)
C_FAULTS        = $(sort $(wildcard $(C_FAULT_DIR)/*.patch))
C_EQUIVALENT    = $(sort $(wildcard $(C_FAULT_DIR)/equivalent/*.patch))

.PHONY: c-faults

# The unfaulted RTL must pass every run and each fault must fail one. A fault
# under equivalent/ changes nothing at the ports, so it is run and listed but
# not counted.
c-faults: c-cases
	@test -n "$(strip $(C_FAULTS))" || { echo "c-faults: no faults in $(C_FAULT_DIR)"; exit 1; }
	@rm -rf $(C_FAULT_BUILD) && mkdir -p $(C_FAULT_BUILD)
	@export CELLS=$(SIM_CELLS) C_SRC=$(C_SRC) C_CASES=$(C_CASES); status=0; \
	eco/c_faults.sh $(C_FAULT_BUILD) $(C_FAULT_CPUS) $(SIM_PERIOD) unfaulted || status=1; \
	grep -q '^unfaulted 0 of ' $(C_FAULT_BUILD)/unfaulted/result || status=1; \
	for fault in $(C_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    eco/c_faults.sh $(C_FAULT_BUILD) $(C_FAULT_CPUS) $(SIM_PERIOD) $$name $$fault || status=1; \
	    grep -q "^$$name [1-9][0-9]* of " $(C_FAULT_BUILD)/$$name/result || status=1; \
	done; \
	for fault in $(C_EQUIVALENT); do \
	    name=$$(basename $$fault .patch); \
	    eco/c_faults.sh $(C_FAULT_BUILD) $(C_FAULT_CPUS) $(SIM_PERIOD) $$name $$fault || status=1; \
	done; \
	cat $(C_FAULT_BUILD)/*/runs.txt > $(C_FAULT_BUILD)/runs.txt; \
	if [ $$status -eq 0 ]; then echo "c-faults: PASS"; else echo "c-faults: FAIL"; fi; exit $$status
