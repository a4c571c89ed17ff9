# ============================================================================
# correlation.mk : the flow's timing paired with a sign-off run
# ============================================================================

# PAIR_BUILD holds a final layout with the flow's parasitics, PAIR_SIGNOFF the
# run folder of a sign-off run of that layout (timing and parasitics checks).
PAIR_BUILD       ?= $(BUILD)
PAIR_SIGNOFF     ?= build/signoff/jtb
PAIR_DIR         ?= $(PAIR_BUILD)/pair
PAIR_SPEF        ?= $(PAIR_BUILD)/6_final.spef
PAIR_SDC         ?= $(FUNC_SDC)
PAIR_CPUS        ?= $(CPUS)
PAIR_SLEW_LIMIT  ?= 140
PAIR_SLEW_FLOOR  ?= 40

.PHONY: pair pair-extraction

# Hold of every endpoint at FF in both modes, and transitions at SS and FF at
# the pins that sign-off lists, each against the same layout's sign-off run.
pair:
	@mkdir -p $(PAIR_DIR)
	@sed 1,5d $(PAIR_SIGNOFF)/parasitics/SS.spef > $(PAIR_DIR)/signoff_body.spef
	@if sed 1,5d $(PAIR_SPEF) | cmp -s - $(PAIR_DIR)/signoff_body.spef; then \
	    echo "pair: $(PAIR_SPEF) holds sign-off's parasitics"; \
	else echo "pair: $(PAIR_SPEF) differs from sign-off's parasitics"; exit 1; fi
	@rm -f $(PAIR_DIR)/signoff_body.spef
	$(call run_pair_hold_endpoints,0,$(PAIR_DIR)/hold_func.tsv)
	$(call run_pair_hold_endpoints,1,$(PAIR_DIR)/hold_shift.tsv)
	python3 scripts/hold_correlation.py --flow $(PAIR_DIR)/hold_func.tsv \
	    --signoff $(PAIR_SIGNOFF)/timing/func/FF/sta.tsv > $(PAIR_DIR)/hold_func.txt
	python3 scripts/hold_correlation.py --flow $(PAIR_DIR)/hold_shift.tsv \
	    --signoff $(PAIR_SIGNOFF)/timing/shift/FF/sta.tsv > $(PAIR_DIR)/hold_shift.txt
	$(call run_slew_report,SS,$(PAIR_DIR)/slew_SS.rpt)
	$(call run_slew_report,FF,$(PAIR_DIR)/slew_FF.rpt)
	python3 scripts/slew_residual.py --flow $(PAIR_DIR)/slew_SS.rpt --limit $(PAIR_SLEW_LIMIT) \
	    --signoff $(PAIR_SIGNOFF)/timing/func/SS/max_slew.rpt --signoff $(PAIR_SIGNOFF)/timing/shift/SS/max_slew.rpt \
	    > $(PAIR_DIR)/slew_SS.txt
	python3 scripts/slew_residual.py --flow $(PAIR_DIR)/slew_FF.rpt --limit $(PAIR_SLEW_LIMIT) \
	    --signoff $(PAIR_SIGNOFF)/timing/func/FF/max_slew.rpt --signoff $(PAIR_SIGNOFF)/timing/shift/FF/max_slew.rpt \
	    > $(PAIR_DIR)/slew_FF.txt
	@grep -h -E '^(under +(20|30) ps|worst slack)' $(PAIR_DIR)/hold_func.txt $(PAIR_DIR)/hold_shift.txt
	@grep -h -E '^(largest|flow worst)' $(PAIR_DIR)/slew_SS.txt $(PAIR_DIR)/slew_FF.txt

# The router's extraction of the final layout against sign-off's, net by net
pair-extraction:
	@mkdir -p $(PAIR_DIR)
	$(call run_router_extraction,$(PAIR_DIR)/router.spef)
	taskset -c $(PAIR_CPUS) python3 scripts/spef_compare.py --flow $(PAIR_DIR)/router.spef \
	    --signoff $(PAIR_SIGNOFF)/parasitics/SS.spef --def $(PAIR_BUILD)/6_final.def \
	    --out $(PAIR_DIR)/extraction_nets.txt > $(PAIR_DIR)/extraction.txt
	@cat $(PAIR_DIR)/extraction.txt

# The effect of the SRAM check derate: setup at SS and hold at FF of the SRAM
# inputs, as the constraints give them and with the derate set back to 1
.PHONY: sram-checks
sram-checks:
	@mkdir -p $(PAIR_DIR)
	$(call run_sram_checks,SS,$(PAIR_DIR)/sram_SS.txt)
	$(call run_sram_checks,FF,$(PAIR_DIR)/sram_FF.txt)
	@cat $(PAIR_DIR)/sram_SS.txt $(PAIR_DIR)/sram_FF.txt
