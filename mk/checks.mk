# ============================================================================
# checks.mk : block targets, scan shift, reset state and views
# ============================================================================

CHECK_BUILD   ?= $(BUILD)
CHECK_DIR     ?= build/checks
CHECK_CPUS    ?= 11,12
CHECK_NETLIST ?= $(CHECK_BUILD)/6_final.v
CHECK_PLACED  ?= $(CHECK_BUILD)/3_1_global.def
CHECK_CELLS    = $(CHECK_DIR)/cells
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7

include tools/checks.mk

.PHONY: check-targets check-scan check-xprop check-views check-markers input-paths depth-path clock-leaves \
        check-cell-access check-spares test-spares test-hold-endpoints

# ---------------------------------------------------------------- layout targets
# Hold uncertainty and transition limit of the stepping (the specification's
# 5 ps and 140 ps for A, 10 ps and 100 ps for B), held against its constraints.
CHECK_SDCS             ?= $(FUNC_SDC) $(SHIFT_SDC)
CHECK_HOLD_UNCERTAINTY ?= 5
CHECK_MAX_TRANSITION   ?= 140

check-targets:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock.rpt $(CHECK_DIR)/written_*.sdc
	$(call run_clock_check,$(CHECK_BUILD)/6_final.def,$(CHECK_BUILD)/6_final.spef,$(CHECK_DIR)/clock.rpt)
	for sdc in $(CHECK_SDCS); do \
	    $(call run_constraint_dump,$(CHECK_NETLIST),$$sdc,$(CHECK_DIR)/written_$$(basename $$sdc)); \
	done
	taskset -c $(CHECK_CPUS) python3 scripts/check_targets.py --def $(CHECK_BUILD)/6_final.def \
	    --placed-def $(CHECK_PLACED) --clock-report $(CHECK_DIR)/clock.rpt --settings flow/settings.tcl \
	    $(foreach sdc,$(CHECK_SDCS),--constraints $(CHECK_DIR)/written_$(notdir $(sdc))) \
	    --hold-uncertainty-ps $(CHECK_HOLD_UNCERTAINTY) --max-transition-ps $(CHECK_MAX_TRANSITION)

# ---------------------------------------------------------------- cell models
# The kit has Verilog models of its RVT cells only. The netlist uses LVT cells of
# the same functions, so the models are renamed in a copy outside the repository.
# The repair steps may also pick an RVT cell, so the models keep their own names
# in a third copy.
# SLVT models are made for the groups named, the buffers of A's clock tree by
# default.
CHECK_SLVT_GROUPS ?= INVBUF

$(CHECK_CELLS)/empty.v: mk/checks.mk
	@rm -rf $(CHECK_CELLS)
	@mkdir -p $(CHECK_CELLS)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    cp $$file $(CHECK_CELLS)/rvt_$$(basename $$file) || exit 1; \
	done
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(CHECK_CELLS)/$$(basename $$file) || exit 1; \
	done
	for file in $(foreach group,$(CHECK_SLVT_GROUPS),$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_*.v); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(CHECK_CELLS)/slvt_$$(basename $$file) || exit 1; \
	done

# ---------------------------------------------------------------- netlist simulations
check-scan: $(CHECK_CELLS)/empty.v
	@rm -f $(CHECK_DIR)/scan_chains.txt
	taskset -c $(CHECK_CPUS) python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/scan_chains.txt
	$(call run_netlist_sim,scan_shift_tb,SCAN,+chains=$(CHECK_DIR)/scan_chains.txt)

check-xprop: $(CHECK_CELLS)/empty.v
	$(call run_netlist_sim,xprop_tb,XPROP,)

# ---------------------------------------------------------------- hand-off views
# The netlist session lists the ports that the top session then looks for in
# the LEF and each Liberty. Both always run, and either failing fails the check.
VIEWS_DIR   ?= $(BUILD)/views
VIEW_NAME   ?= jtb
VIEWS_CHECK ?= $(dir $(VIEWS_DIR))views-check

check-views:
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@failed=0; \
	BUILD_DIR=$(VIEWS_CHECK) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK) VIEW_NAME=$(VIEW_NAME) \
	    taskset -c $(CHECK_CPUS) sta -no_splash -exit scripts/check_views_netlist.tcl > $(VIEWS_CHECK)/netlist.log 2>&1 || failed=1; \
	grep -E '^(FAULT|Error|netlist)' $(VIEWS_CHECK)/netlist.log; \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK) VIEW_NAME=$(VIEW_NAME) \
	    taskset -c $(CHECK_CPUS) openroad -no_splash -exit scripts/check_views.tcl > $(VIEWS_CHECK)/views.log 2>&1 || failed=1; \
	grep -E '^(FAULT|Error|jtb|top|block)' $(VIEWS_CHECK)/views.log; \
	test $$failed -eq 0

# ---------------------------------------------------------------- router markers
# The marker reader of the flow and the ECO, on copies of real router reports.
# Every damaged copy must stop it.
check-markers:
	@mkdir -p $(CHECK_DIR)/markers
	taskset -c $(CHECK_CPUS) tclsh tests/markers/check_markers.tcl $(CHECK_DIR)/markers

# ---------------------------------------------------------------- input paths
# The worst setup path of each input at SS and its worst hold path at FF, on
# the final layout with the parasitics of its sign-off run, beside the clock
# arrivals of the sign-off clocks check of both steppings.
INPUT_BUILD       ?= $(BUILD)
INPUT_SIGNOFF     ?= $(dir $(INPUT_BUILD))signoff/jtb
INPUT_ECO_SIGNOFF ?= $(ECO_BUILD)/signoff
INPUT_DIR         ?= $(CHECK_DIR)/input-paths
INPUT_TABLE       ?= $(INPUT_DIR)/input_paths.txt
INPUT_LABEL       ?= $(INPUT_BUILD)

input-paths:
	@rm -rf $(INPUT_DIR) && mkdir -p $(INPUT_DIR)
	$(call run_input_paths,SS,max)
	$(call run_input_paths,FF,min)
	taskset -c $(CHECK_CPUS) python3 scripts/input_paths.py --setup $(INPUT_DIR)/SS_max.rpt --hold $(INPUT_DIR)/FF_min.rpt \
	    --signoff-setup $(INPUT_SIGNOFF)/timing/func/SS/sta.tsv --signoff-hold $(INPUT_SIGNOFF)/timing/func/FF/sta.tsv \
	    --clocks A=$(INPUT_SIGNOFF)/report.json --clocks B=$(INPUT_ECO_SIGNOFF)/report.json \
	    --source "$(INPUT_LABEL)" --out $(INPUT_TABLE)
	@cat $(INPUT_TABLE)

# ---------------------------------------------------------------- depth unit and clock leaves
# Spread of the depth unit, the lane class flops and the worst decode_reach path
# at global placement and placement, and the serial leaf stages of the tree.
DEPTH_BUILD ?= $(BUILD)

depth-path:
	@mkdir -p $(DEPTH_BUILD)/reports
	$(call run_depth_path,$(DEPTH_BUILD)/3_1_global.odb,$(DEPTH_BUILD)/reports/3_1_global_depth.rpt)
	$(call run_depth_path,$(DEPTH_BUILD)/3_place.odb,$(DEPTH_BUILD)/reports/3_place_depth.rpt)
	@head -6 $(DEPTH_BUILD)/reports/3_1_global_depth.rpt $(DEPTH_BUILD)/reports/3_place_depth.rpt

clock-leaves:
	taskset -c $(CHECK_CPUS) python3 scripts/clock_leaves.py --def $(DEPTH_BUILD)/4_cts.def

# ---------------------------------------------------------------- cell access table
# The table reads the first-pass marker reports of the route stage. A report of
# a later pass, or figures that disagree with it, must stop it.
check-cell-access:
	@mkdir -p $(CHECK_DIR)/cell_access
	taskset -c $(CHECK_CPUS) python3 tests/cell_access/check_cell_access.py $(CHECK_DIR)/cell_access

# ---------------------------------------------------------------- spare cells
# The spares of a final layout against the plan, and against the spares stage
# of A, whose placement no later stage of A, nor the B ECO, may change. Stepping
# C passes --allow-used, since its change wires spares into the logic.
SPARES_START ?= $(BUILD)/3_2_spares.def
SPARES_FLAGS ?=

check-spares:
	@mkdir -p $(CHECK_DIR)
	taskset -c $(CHECK_CPUS) python3 scripts/check_spares.py --def $(CHECK_BUILD)/6_final.def --start $(SPARES_START) \
	    --settings flow/settings.tcl --max-area 60 --max-reach 25 $(SPARES_FLAGS) --out $(CHECK_DIR)/spares.rpt

# Generated layouts, one good and each of the others damaged in one way, every
# one of which must fail the check.
test-spares:
	taskset -c $(CHECK_CPUS) python3 -m unittest discover -s tests/spares -v

# ---------------------------------------------------------------- hold endpoint session
# The session of the hold correlation, at FF in functional mode on a final
# layout, must list its endpoints with a slack each. It stops on a corner that
# times no hold path.
HOLD_TEST_DIR ?= $(CHECK_DIR)/hold-endpoints

test-hold-endpoints:
	@test -f $(CHECK_BUILD)/6_final.odb -a -f $(CHECK_BUILD)/6_final.spef \
	    || { echo "test-hold-endpoints: no final layout in $(CHECK_BUILD)"; exit 1; }
	@rm -rf $(HOLD_TEST_DIR) && mkdir -p $(HOLD_TEST_DIR)
	$(call run_hold_endpoints,$(CHECK_BUILD)/6_final.odb,$(CHECK_BUILD)/6_final.spef,FF,0,$(HOLD_TEST_DIR)/FF_func.txt)
	@awk -F '\t' 'NF != 5 || $$1 != "FF" || $$4 !~ /^-?[0-9.]+(e[-+]?[0-9]+)?$$/ { print "test-hold-endpoints: cannot read line " NR; bad = 1; exit } \
	    END { if (!bad && NR == 0) print "test-hold-endpoints: no endpoint listed"; exit bad || NR == 0 }' $(HOLD_TEST_DIR)/FF_func.txt
	@echo "test-hold-endpoints: $$(wc -l < $(HOLD_TEST_DIR)/FF_func.txt) hold endpoints at FF in functional mode"
