# ============================================================================
# eco_c.mk : stepping C targets on the B database
# ============================================================================

B_BUILD       ?= $(ECO_BUILD)
C_BUILD       ?= build/c
ECO_C_BUILD   ?= build/eco_c
ECO_C_SIGNOFF  = signoff/jtb_c.toml
ECO_C_INPUTS   = eco/jtb_c.tcl eco/c_route.tcl eco/c_splice.py eco/c_final.tcl eco/wires.tcl eco/targets.tcl \
                 eco/timing.tcl eco/scenes.tcl eco/hold_scan.tcl $(B_SDC_FILES) $(SDC_FILES) $(SETTINGS)
C_CHANGES      = $(ECO_C_BUILD)/reports/c_changes.passed
ECO_C_VIEW_ENV = VIEW_NAME=jtb_c VIEW_FUNC_SDC=constraints/b/jtb_b_func.sdc VIEW_SHIFT_SDC=constraints/b/jtb_b_shift.sdc

.PHONY: eco-c eco-c-gds eco-c-equiv views-c signoff-c checks-c

$(ECO_C_BUILD)/6_final.def: $(B_BUILD)/6_final.gds $(ECO_C_INPUTS)
	rm -f $(ECO_C_BUILD)/eco_patched.def $(ECO_C_BUILD)/eco_routed.def $(ECO_C_BUILD)/eco_spliced.def
	$(call run_eco_c_mapped,$(B_BUILD),$(ECO_C_BUILD))
	python3 eco/c_splice.py --patched $(ECO_C_BUILD)/eco_patched.def --routed $(ECO_C_BUILD)/eco_routed.def \
	    --nets $(ECO_C_BUILD)/reports/eco_c_nets.txt --out $(ECO_C_BUILD)/eco_spliced.def
	$(call run_eco_c_final,$(ECO_C_BUILD))
	rm -f $(ECO_C_BUILD)/eco_patched.def $(ECO_C_BUILD)/eco_routed.def

$(ECO_C_BUILD)/6_final.gds: $(ECO_C_BUILD)/6_final.def $(C_CHANGES) scripts/merge_gds.py
	taskset -c $(CPUS) klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_C_BUILD)/6_final.def -rd gds_file=$@ \
	    > $(ECO_C_BUILD)/logs/merge_gds.log 2>&1 || { tail -5 $(ECO_C_BUILD)/logs/merge_gds.log; exit 1; }

# The change table fails on any cell that C adds, removes, resizes, moves or
# turns, on any net that differs from B without being on the ECO's list, on a
# clock net that differs from B and on a free spare tied off its stage's level.
# The table is written before its verdict, so a stamp beside it marks a pass,
# and the GDS and sign-off of C wait for that stamp.
$(C_CHANGES): $(ECO_C_BUILD)/6_final.def $(B_BUILD)/6_final.def eco/c_changes.py
	@rm -f $@
	python3 eco/c_changes.py --start $(B_BUILD)/6_final.def --final $< --settings flow/settings.tcl \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --nets $(ECO_C_BUILD)/reports/eco_c_nets.txt --rst $(ECO_C_BUILD)/reports/c_changes.rst
	@touch $@

eco-c: $(C_CHANGES)

eco-c-gds: $(ECO_C_BUILD)/6_final.gds

eco-c-equiv: $(ECO_C_BUILD)/6_final.def $(C_BUILD)/synth/jtb.v
	$(call run_c_equivalence,$(C_BUILD)/synth/jtb.v,$(ECO_C_BUILD)/6_final.v,$(ECO_C_BUILD)/equiv)

# ---------------------------------------------------------------- hand-off views of C
# As for B, the C database is taken as it stands and never made here.
$(ECO_C_BUILD)/views/jtb.gds: flow/views.tcl $(B_SDC_FILES) $(SDC_FILES) $(SETTINGS) \
                              $(wildcard $(ECO_C_BUILD)/6_final.odb $(ECO_C_BUILD)/6_final.spef)
	@test -f $(ECO_C_BUILD)/6_final.odb -a -f $(ECO_C_BUILD)/6_final.gds -a -f $(ECO_C_BUILD)/6_final.spef \
	    || { echo "views-c: no C database in $(ECO_C_BUILD), run make eco-c eco-c-gds first"; exit 1; }
	rm -rf $(ECO_C_BUILD)/views
	$(call run_views,$(ECO_C_BUILD),SS,$(ECO_C_VIEW_ENV))
	$(call run_views,$(ECO_C_BUILD),TT,$(ECO_C_VIEW_ENV))
	$(call run_views,$(ECO_C_BUILD),FF,$(ECO_C_VIEW_ENV))
	cp $(ECO_C_BUILD)/6_final.gds $@

views-c: $(ECO_C_BUILD)/views/jtb.gds

signoff-c: $(C_CHANGES) $(ECO_C_BUILD)/6_final.gds
	taskset -c $(CPUS) signoff run $(ECO_C_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D b_build=$(B_BUILD) \
	    -D c_build=$(C_BUILD) -D build=$(ECO_C_BUILD) --out $(ECO_C_BUILD)/signoff

# The project's own checks on C, with the B limits, as the signoff target runs them on B.
checks-c:
	@failed=0; \
	$(MAKE) --no-print-directory check-targets check-scan check-xprop CHECK_BUILD=$(ECO_C_BUILD) \
	    CHECK_PLACED=$(BUILD)/3_1_global.def CHECK_DIR=$(ECO_C_BUILD)/checks CHECK_CPUS=$(CPUS) \
	    CHECK_SDCS="$(B_SDC_FILES)" CHECK_HOLD_UNCERTAINTY=10 CHECK_MAX_TRANSITION=100 || failed=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_C_BUILD)/views VIEW_NAME=jtb_c CHECK_CPUS=$(CPUS) || failed=1; \
	test $$failed -eq 0
