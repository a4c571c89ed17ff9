# ============================================================================
# eco.mk : stepping B targets on the A database
# ============================================================================

A_BUILD     ?= $(BUILD)
ECO_BUILD   ?= build/eco
ECO_SIGNOFF  = signoff/jtb_b.toml
B_SDC_FILES  = constraints/b/jtb_b_func.sdc constraints/b/jtb_b_shift.sdc
ECO_INPUTS   = eco/jtb_b.tcl eco/targets.tcl eco/timing.tcl eco/scenes.tcl eco/hold_scan.tcl eco/hold_budget.py $(B_SDC_FILES) $(SDC_FILES) $(SETTINGS)
ECO_VIEW_ENV = VIEW_NAME=jtb_b VIEW_FUNC_SDC=constraints/b/jtb_b_func.sdc VIEW_SHIFT_SDC=constraints/b/jtb_b_shift.sdc

include tools/eco.mk

.PHONY: eco eco-gds eco-equiv eco-hold-gap views-b signoff-b test-eco test-hold-scan test-eco-stop eco-stop-run

$(ECO_BUILD)/6_final.def: $(A_BUILD)/6_final.gds $(ECO_INPUTS)
	$(call run_eco,$(A_BUILD),$(ECO_BUILD))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/merge_gds.py
	taskset -c $(CPUS) klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ \
	    > $(ECO_BUILD)/logs/merge_gds.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/merge_gds.log; exit 1; }

# The change count fails above 3% of the placed cells of B, counted as the
# sign-off goal instance_change_pct counts them, or on any removed instance.
eco: $(ECO_BUILD)/6_final.def
	python3 eco/count_changes.py --start $(A_BUILD)/6_final.def --final $< --settings flow/settings.tcl \
	    --out $(ECO_BUILD)/reports/eco_regions.rpt --rst $(ECO_BUILD)/reports/eco_regions.rst \
	    --list $(ECO_BUILD)/reports/eco_changed.txt

eco-gds: $(ECO_BUILD)/6_final.gds

test-eco:
	python3 -m unittest discover -s tests/eco -v

# ---------------------------------------------------------------- hold against sign-off
# The ECO's FF session against the sign-off slack check of the same B database,
# which must have run into HOLD_SIGNOFF before.
HOLD_SIGNOFF ?= $(ECO_BUILD)/signoff
HOLD_GAP_DIR ?= $(ECO_BUILD)/hold_gap

eco-hold-gap:
	$(call run_hold_scan,$(ECO_BUILD),FF,$(HOLD_GAP_DIR)/eco_FF.txt)
	python3 eco/hold_gap.py --eco $(HOLD_GAP_DIR)/eco_FF.txt --signoff $(HOLD_SIGNOFF) > $(HOLD_GAP_DIR)/hold_gap.txt
	cat $(HOLD_GAP_DIR)/hold_gap.txt

# ---------------------------------------------------------------- corner session
# The FF session of the ECO on a B or C database as it stands must time both
# modes. It stops on a scene that times no path.
HOLD_SCAN_BUILD ?= $(ECO_BUILD)
HOLD_SCAN_DIR   ?= $(HOLD_SCAN_BUILD)/hold-scan

test-hold-scan:
	@test -f $(HOLD_SCAN_BUILD)/6_final.odb -a -f $(HOLD_SCAN_BUILD)/6_final.spef \
	    || { echo "test-hold-scan: no database in $(HOLD_SCAN_BUILD)"; exit 1; }
	@rm -rf $(HOLD_SCAN_DIR)
	$(call run_hold_scan,$(HOLD_SCAN_BUILD),FF,$(HOLD_SCAN_DIR)/FF.txt)
	@scenes=$$(grep -c '^scene ' $(HOLD_SCAN_DIR)/FF.txt); grep '^scene ' $(HOLD_SCAN_DIR)/FF.txt; \
	    test "$$scenes" -eq 2 || { echo "test-hold-scan: $$scenes scenes at FF, not 2"; exit 1; }

# ---------------------------------------------------------------- stop on the hold target
# The ECO on the A database repairs hold to its own target, and its final view
# is then held to a target above what the repair reached. It must stop on that
# check and keep no B database. The A database is taken as it stands and never
# made here.
ECO_STOP_TARGET ?= 8
ECO_STOP_BUILD  ?= $(dir $(ECO_BUILD))eco-stop

test-eco-stop:
	@test -f $(A_BUILD)/6_final.odb -a -f $(A_BUILD)/6_final.spef || { echo "test-eco-stop: no A database in $(A_BUILD)"; exit 1; }
	@rm -rf $(ECO_STOP_BUILD)
	@if ECO_CHECK_TARGET=$(ECO_STOP_TARGET) $(MAKE) --no-print-directory eco-stop-run > /dev/null 2>&1; then \
	    echo "test-eco-stop: the ECO held to $(ECO_STOP_TARGET) ps kept its B database"; exit 1; fi
	@grep -E '^(eco|hold_budget): |^Error' $(ECO_STOP_BUILD)/logs/eco.log | tail -8
	@grep -q 'endpoints under the $(ECO_STOP_TARGET) ps hold target in their own sessions' $(ECO_STOP_BUILD)/logs/eco.log \
	    || { echo "test-eco-stop: the ECO stopped, but not on its hold target"; exit 1; }
	@test -f $(ECO_STOP_BUILD)/eco_failed.odb -a ! -f $(ECO_STOP_BUILD)/6_final.def \
	    || { echo "test-eco-stop: the stopped ECO left no eco_failed.odb or wrote a final database"; exit 1; }

eco-stop-run:
	$(call run_eco,$(A_BUILD),$(ECO_STOP_BUILD))

eco-equiv: $(ECO_BUILD)/6_final.def
	$(call run_eco_equivalence,$(A_BUILD)/6_final.v,$(ECO_BUILD)/6_final.v,$(ECO_BUILD)/equiv)

# ---------------------------------------------------------------- hand-off views of B
# The B database is taken as it stands and never made here, because a check of
# its date against the ECO scripts would start the ECO again.
$(ECO_BUILD)/views/jtb.gds: flow/views.tcl $(B_SDC_FILES) $(SDC_FILES) $(SETTINGS) \
                            $(wildcard $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef)
	@test -f $(ECO_BUILD)/6_final.odb -a -f $(ECO_BUILD)/6_final.gds -a -f $(ECO_BUILD)/6_final.spef \
	    || { echo "views-b: no B database in $(ECO_BUILD), run make eco eco-gds first"; exit 1; }
	rm -rf $(ECO_BUILD)/views
	$(call run_views,$(ECO_BUILD),SS,$(ECO_VIEW_ENV))
	$(call run_views,$(ECO_BUILD),TT,$(ECO_VIEW_ENV))
	$(call run_views,$(ECO_BUILD),FF,$(ECO_VIEW_ENV))
	cp $(ECO_BUILD)/6_final.gds $@

views-b: $(ECO_BUILD)/views/jtb.gds

signoff-b: $(ECO_BUILD)/6_final.gds
	taskset -c $(CPUS) signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D a_build=$(A_BUILD) -D build=$(ECO_BUILD) \
	    --out $(ECO_BUILD)/signoff
-include eco/eco_c.mk
