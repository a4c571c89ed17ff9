# ============================================================================
# fast.mk : 950 MHz fast grade under its own build folder
# ============================================================================

FAST_BUILD ?= build/jtb_fast
# The grade builds the same layout at one, two and three threads (runs f13 and
# f14), and it runs at the three threads of the release runs of make signoff.
FAST_THREADS ?= 3
FAST_MAKE   = GRADE_SETTINGS=flow/fast/settings.tcl $(MAKE) --no-print-directory GRADE=fast BUILD=$(FAST_BUILD) THREADS=$(FAST_THREADS)

.PHONY: fast fast-synth fast-place fast-cts fast-route views-fast equiv-fast signoff-fast fast-endpoints fast-gates checks-fast \
        fast-spread fast-spread-table picture-fast \
        test-hold-endpoints-fast early-fast

fast:       ; $(FAST_MAKE) finish
fast-synth: ; $(FAST_MAKE) synth
fast-place: ; $(FAST_MAKE) place
fast-cts:   ; $(FAST_MAKE) cts
fast-route: ; $(FAST_MAKE) route
views-fast: ; $(FAST_MAKE) views
equiv-fast: ; $(FAST_MAKE) equiv

# The grade's constraints and taps on its own global placement, as make early for A.
early-fast: ; $(FAST_MAKE) early

signoff-fast:
	taskset -c $(CPUS) signoff run signoff/jtb_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D build=$(FAST_BUILD) \
	    --out $(dir $(FAST_BUILD))signoff-fast

# ---------------------------------------------------------------- grade stage inputs
# The stage rules of the Makefile read these through their deferred variables.
ifeq ($(GRADE),fast)
export GRADE_SETTINGS = flow/fast/settings.tcl
export VIEW_NAME      = jtb_fast
export VIEW_SHIFT_SDC = constraints/fast/jtb_fast_shift.sdc

DESIGN    = design_fast.json
FUNC_SDC  = constraints/fast/jtb_fast_func.sdc
SHIFT_SDC = constraints/fast/jtb_fast_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/fast/jtb_fast_common.sdc
SIGNOFF   = signoff/jtb_fast.toml
SETTINGS += flow/fast/settings.tcl
endif

# ---------------------------------------------------------------- hold multiplexer trial
# FAST_GATE_LEVER=1 builds the trial of run f08, which the grade does not take.
# Without the list the grade's synthesis builds 389 inferred clock gates for
# 2,513 bits. The list takes six of them and their 33 bits, and the synthesis
# stage fails on a netlist that holds another count.
FAST_GATE_LEVER ?= 0

ifeq ($(GRADE)$(FAST_GATE_LEVER),fast1)
export FAST_GATE_LEVER
SETTINGS   += flow/fast/gate_lever.tcl
CTS_INPUTS += flow/fast/gate_enables.tcl flow/fast/gate_report.tcl

HOLD_MUX_FILE  = fast/hold_mux_registers.txt
HOLD_MUX_GATES = 383
HOLD_MUX_BITS  = 33

include tools/fast/fast.mk
endif

# ---------------------------------------------------------------- spread runs
# make fast-spread SPREAD=NAME builds one perturbed layout of the grade from
# synthesis to its final layout under build/spread_NAME. The perturbations are
# those of flow/fast/spread.tcl, and SPREAD=base builds the grade as it is.
SPREAD       ?=
SPREAD_BUILD  = build/spread_$(SPREAD)
SPREAD_THREADS = $(or $(patsubst threads%,%,$(filter threads%,$(SPREAD))),$(FAST_THREADS))

fast-spread:
	@test -n "$(SPREAD)" || { echo "fast-spread: no SPREAD given"; exit 1; }
	$(MAKE) --no-print-directory fast FAST_BUILD=$(SPREAD_BUILD) FAST_THREADS=$(SPREAD_THREADS) \
	    FAST_SPREAD=$(filter-out base,$(SPREAD))

# The table of the flow's figures of the grade and its spread runs, from their
# stage files. A build that stopped after its clock tree stage is listed with
# the stage it reached.
SPREAD_RUNS  ?= base threads1 decode_west fifo_east cone_south cone_west density_low
SPREAD_TABLE ?= runs/tables/fast_spread.txt

fast-spread-table:
	python3 scripts/spread_table.py $(foreach run,$(SPREAD_RUNS),--build $(run)=build/spread_$(run)) > $(SPREAD_TABLE).next
	mv -f $(SPREAD_TABLE).next $(SPREAD_TABLE)
	@cat $(SPREAD_TABLE)

ifeq ($(GRADE),fast)
ifneq ($(FAST_SPREAD),)
export FAST_SPREAD
SETTINGS += flow/fast/spread.tcl
endif
endif

# ---------------------------------------------------------------- picture
# doc/layout_fast.png is drawn from the grade's final layout and committed with this rule.
picture-fast:
	@mkdir -p $(FAST_BUILD)/logs
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/layout_picture.py --def $(FAST_BUILD)/6_final.def --png doc/layout_fast.png \
	    > $(FAST_BUILD)/logs/picture.log 2>&1 || { tail -5 $(FAST_BUILD)/logs/picture.log; exit 1; }

# ---------------------------------------------------------------- failing endpoints by class
CLASS_STAGE ?= 3_place

fast-endpoints: export GRADE_SETTINGS = flow/fast/settings.tcl
fast-endpoints:
	@mkdir -p $(FAST_BUILD)/reports
	$(call run_endpoint_classes,$(FAST_BUILD)/$(CLASS_STAGE).odb,$(FAST_BUILD)/reports/$(CLASS_STAGE)_classes.rpt,$(if $(filter 3_%,$(CLASS_STAGE)),0,1))
	@grep -E '^(failing|class|slvt)' $(FAST_BUILD)/reports/$(CLASS_STAGE)_classes.rpt

# ---------------------------------------------------------------- port-fed gate enables
# Enable timing of the port-fed clock gates and the held registers of a stage
# with its clock tree, with the stage's SPEF where one is written.
GATE_STAGE ?= 4_cts

fast-gates:
	$(FAST_MAKE) gate-timing GATE_STAGE=$(GATE_STAGE)

ifeq ($(GRADE),fast)
gate-timing:
	$(call run_layout,fast/gate_timing,gate_timing_$(GATE_STAGE),GATE_STAGE=$(GATE_STAGE))
	@cat $(BUILD)/reports/$(GATE_STAGE)_gates.rpt
endif

# ---------------------------------------------------------------- hold endpoint session
# As for A, with the grade's settings and constraints.
test-hold-endpoints-fast:
	$(FAST_MAKE) test-hold-endpoints CHECK_DIR=$(FAST_BUILD)/checks

# ---------------------------------------------------------------- own checks
# The block checks with the grade's build, constraints and limits, and the
# hand-off views. Every check runs, and any failure fails the target.
FAST_CHECKS = CHECK_BUILD=$(FAST_BUILD) CHECK_PLACED=$(FAST_BUILD)/3_1_global.def CHECK_DIR=$(FAST_BUILD)/checks \
              CHECK_SDCS="constraints/fast/jtb_fast_func.sdc constraints/fast/jtb_fast_shift.sdc" \
              CHECK_HOLD_UNCERTAINTY=10 CHECK_MAX_TRANSITION=100 SPARES_START=$(FAST_BUILD)/3_2_spares.def \
              CHECK_SLVT_GROUPS="AO INVBUF OA SEQ SIMPLE"

checks-fast:
	@failed=0; \
	$(MAKE) --no-print-directory -k check-targets check-scan check-xprop check-spares $(FAST_CHECKS) CHECK_CPUS=$(CPUS) || failed=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(FAST_BUILD)/views VIEW_NAME=jtb_fast CHECK_CPUS=$(CPUS) || failed=1; \
	test $$failed -eq 0

# ---------------------------------------------------------------- design description
# The grade's description must equal A's but for its clocks and constraints.
# Each damaged copy must fail, so a check that passes on anything is caught.
FAST_DESIGN_DIR = $(FAST_BUILD)/design_check
FAST_DESIGN_CHECK = python3 scripts/check_grade_design.py --base design.json --core-ns 1.052 --reg-ns 10.0

.PHONY: check-grade-design

check-grade-design:
	@rm -rf $(FAST_DESIGN_DIR) && mkdir -p $(FAST_DESIGN_DIR)
	@$(FAST_DESIGN_CHECK) --grade design_fast.json
	@python3 -c 'import json, sys; d = json.load(open("design_fast.json")); d["clocks"][0]["period_ns"] = 1.176; \
	    json.dump(d, open(sys.argv[1], "w"))' $(FAST_DESIGN_DIR)/period.json
	@python3 -c 'import json, sys; d = json.load(open("design_fast.json")); d["files"].pop(); \
	    json.dump(d, open(sys.argv[1], "w"))' $(FAST_DESIGN_DIR)/files.json
	@python3 -c 'import json, sys; d = json.load(open("design_fast.json")); d["bench"]["plusargs"].pop(); \
	    json.dump(d, open(sys.argv[1], "w"))' $(FAST_DESIGN_DIR)/bench.json
	@failed=0; for copy in period files bench; do \
	    if $(FAST_DESIGN_CHECK) --grade $(FAST_DESIGN_DIR)/$$copy.json > $(FAST_DESIGN_DIR)/$$copy.log; then \
	        echo "damaged copy $$copy passed"; failed=1; \
	    else echo "damaged copy $$copy: $$(head -1 $(FAST_DESIGN_DIR)/$$copy.log)"; fi; \
	done; test $$failed -eq 0
