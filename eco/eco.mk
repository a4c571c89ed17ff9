# ============================================================================
# eco.mk : stepping B targets on the A database
# ============================================================================

A_BUILD     ?= $(BUILD)
ECO_BUILD   ?= build/eco
ECO_SIGNOFF  = signoff/jtb_b.toml
ECO_INPUTS   = eco/jtb_b.tcl eco/hold_budget.py constraints/b/jtb_b_func.sdc constraints/b/jtb_b_shift.sdc \
               $(SDC_FILES) $(SETTINGS)

include tools/eco.mk

.PHONY: eco eco-gds eco-equiv signoff-b

$(ECO_BUILD)/6_final.def: $(A_BUILD)/6_final.gds $(ECO_INPUTS)
	$(call run_eco,$(A_BUILD),$(ECO_BUILD))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/merge_gds.py
	taskset -c $(CPUS) klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ \
	    > $(ECO_BUILD)/logs/merge_gds.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/merge_gds.log; exit 1; }

# The change count fails above 3% of the placed instances or on any removed one.
eco: $(ECO_BUILD)/6_final.def
	python3 eco/count_changes.py --start $(A_BUILD)/6_final.def --final $< --settings flow/settings.tcl \
	    --out $(ECO_BUILD)/reports/eco_regions.rpt --list $(ECO_BUILD)/reports/eco_changed.txt

eco-gds: $(ECO_BUILD)/6_final.gds

eco-equiv: $(ECO_BUILD)/6_final.def
	$(call run_eco_equivalence,$(A_BUILD)/6_final.v,$(ECO_BUILD)/6_final.v,$(ECO_BUILD)/equiv)

signoff-b: $(ECO_BUILD)/6_final.gds
	taskset -c $(CPUS) signoff run $(ECO_SIGNOFF) -j $(THREADS) -D a_build=$(A_BUILD) -D build=$(ECO_BUILD) \
	    --out $(ECO_BUILD)/signoff
