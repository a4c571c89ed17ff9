# ============================================================================
# fast.mk : 950 MHz fast grade under its own build folder
# ============================================================================

FAST_BUILD ?= build/jtb_fast
# The layout of the grade repeats at this thread count, at which runs f05 and f07 were made.
FAST_THREADS ?= 2
FAST_MAKE   = GRADE_SETTINGS=flow/fast/settings.tcl $(MAKE) --no-print-directory GRADE=fast BUILD=$(FAST_BUILD) THREADS=$(FAST_THREADS)

.PHONY: fast fast-synth fast-place fast-cts fast-route views-fast equiv-fast signoff-fast fast-endpoints fast-gates checks-fast \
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
