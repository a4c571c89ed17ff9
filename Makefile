# ============================================================================
# Makefile : jtb build from RTL to hand-off views
# ============================================================================

THREADS ?= 8
# A whole sign-off run holds about 25 GB at four jobs, and eight ran out of memory.
SIGNOFF_JOBS ?= 4
# --record on a closure run writes the figures of both steppings to runs/signoff.csv.
SIGNOFF_FLAGS ?=
CPUS    ?= 0-$(shell expr $(THREADS) - 1)
BUILD   ?= build/jtb
DESIGN  ?= design.json

RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
FUNC_SDC   = constraints/jtb_func.sdc
SHIFT_SDC  = constraints/jtb_shift.sdc
SDC_FILES  = $(FUNC_SDC) $(SHIFT_SDC) constraints/jtb_common.sdc
SIGNOFF    = signoff/jtb.toml

# ---------------------------------------------------------------- stage inputs
SETTINGS          = flow/settings.tcl flow/libraries.tcl flow/metrics.tcl flow/extract.tcl
SYNTH_INPUTS      = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
FLOORPLAN_INPUTS  = $(BUILD)/synth.hash $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl tools/align_tracks.tcl \
                    flow/macros.tcl flow/pins.tcl flow/power.tcl
GLOBAL_INPUTS     = $(BUILD)/floorplan.hash $(SETTINGS) flow/global_place.tcl flow/scan_stitch.tcl
SPARES_INPUTS     = $(BUILD)/global.hash $(SETTINGS) flow/spares.tcl
PLACE_INPUTS      = $(BUILD)/spares.hash $(SETTINGS) flow/place.tcl
CTS_INPUTS        = $(BUILD)/place.hash $(SETTINGS) flow/cts.tcl tools/trunk_routing.tcl tools/clock_tree.tcl
ROUTE_INPUTS      = $(BUILD)/cts.hash $(SETTINGS) flow/route.tcl tools/routed_repair.tcl
RECOVER_INPUTS    = $(BUILD)/route.hash $(SETTINGS) flow/recover.tcl tools/routed_repair.tcl
HOLD_INPUTS       = $(BUILD)/recover.hash $(SETTINGS) flow/hold.tcl tools/routed_repair.tcl
FINISH_INPUTS     = $(BUILD)/hold.hash $(SETTINGS) flow/finish.tcl
VIEWS_INPUTS      = $(BUILD)/finish.hash $(SETTINGS) flow/views.tcl

include tools/flow.mk
-include tools/sim.mk
-include mk/*.mk
-include eco/eco.mk
-include eco/c.mk

.PHONY: all synth synth-units floorplan global spares place cts route recover hold finish views ci-flow equiv equiv-final equiv-freeze early \
        check-floorplan signoff stepping-a stepping-b stepping-c stepping-fast databases-bc model picture clean FORCE

all: views

# ---------------------------------------------------------------- content stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, never of a date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(BUILD)/synth.hash: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: $(DESIGN) names none"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.hash: $(BUILD)/synth.hash FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/global.hash: $(BUILD)/floorplan.hash FORCE
	$(call content_stamp,$(GLOBAL_INPUTS))
$(BUILD)/spares.hash: $(BUILD)/global.hash FORCE
	$(call content_stamp,$(SPARES_INPUTS))
$(BUILD)/place.hash: $(BUILD)/spares.hash FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(BUILD)/cts.hash: $(BUILD)/place.hash FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(BUILD)/route.hash: $(BUILD)/cts.hash FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(BUILD)/recover.hash: $(BUILD)/route.hash FORCE
	$(call content_stamp,$(RECOVER_INPUTS))
$(BUILD)/hold.hash: $(BUILD)/recover.hash FORCE
	$(call content_stamp,$(HOLD_INPUTS))
$(BUILD)/finish.hash: $(BUILD)/hold.hash FORCE
	$(call content_stamp,$(FINISH_INPUTS))
$(BUILD)/views.hash: $(BUILD)/finish.hash FORCE
	$(call content_stamp,$(VIEWS_INPUTS))

# ---------------------------------------------------------------- stages
$(BUILD)/synth/jtb.v: $(BUILD)/synth.hash
	$(call run_synthesis,$(BUILD)/synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash | $(BUILD)/synth/jtb.v
	$(call run_layout,floorplan)

$(BUILD)/3_1_global.odb: $(BUILD)/global.hash | $(BUILD)/2_floorplan.odb
	$(call run_layout,global_place)

$(BUILD)/3_2_spares.odb: $(BUILD)/spares.hash | $(BUILD)/3_1_global.odb
	$(call run_layout,spares)

$(BUILD)/3_place.odb: $(BUILD)/place.hash | $(BUILD)/3_2_spares.odb
	$(call run_layout,place)

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash | $(BUILD)/3_place.odb
	$(call run_layout,cts)

$(BUILD)/5_route.odb: $(BUILD)/route.hash | $(BUILD)/4_cts.odb
	$(call run_layout,route)

$(BUILD)/5_2_recover.odb: $(BUILD)/recover.hash | $(BUILD)/5_route.odb
	$(call run_layout,recover)

$(BUILD)/5_3_hold.odb: $(BUILD)/hold.hash | $(BUILD)/5_2_recover.odb
	$(call run_layout,hold)

$(BUILD)/6_final.gds: $(BUILD)/finish.hash | $(BUILD)/5_3_hold.odb
	$(call run_layout,finish)
	taskset -c $(CPUS) klayout -zz -r scripts/merge_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ > $(BUILD)/logs/merge_gds.log 2>&1

# The GDS is copied last, so a set that stopped part way is built again.
$(BUILD)/views/jtb.gds: $(BUILD)/views.hash | $(BUILD)/6_final.gds
	rm -rf $(BUILD)/views
	$(call run_views,$(BUILD),SS)
	$(call run_views,$(BUILD),TT)
	$(call run_views,$(BUILD),FF)
	cp $(BUILD)/6_final.gds $@

synth:     $(BUILD)/synth/jtb.v
floorplan: $(BUILD)/2_floorplan.odb
global:    $(BUILD)/3_1_global.odb
spares:    $(BUILD)/3_2_spares.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
recover:   $(BUILD)/5_2_recover.odb
hold:      $(BUILD)/5_3_hold.odb
finish:    $(BUILD)/6_final.gds
views:     $(BUILD)/views/jtb.gds

# ---------------------------------------------------------------- units alone
UNIT_SDC     = constraints/jtb_unit.sdc
UNIT_MODULES = jtb_in jtb_depth jtb_bracket jtb_grammar jtb_tape jtb_router jtb_regs

synth-units: $(foreach module,$(UNIT_MODULES),$(BUILD)/units/$(module)/results.rpt)

$(BUILD)/units/%/results.rpt: $(SYNTH_INPUTS) $(UNIT_SDC)
	$(call run_unit_synthesis,$(@D),$*)

# ---------------------------------------------------------------- checks
PLACED_DEF ?= $(BUILD)/3_1_global.def

check-floorplan: $(BUILD)/3_1_global.odb
	taskset -c $(CPUS) python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

early: $(BUILD)/3_1_global.odb
	taskset -c $(CPUS) signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

equiv: $(BUILD)/3_1_global.odb
	$(call run_equivalence,$(BUILD)/3_1_global.v,$(BUILD)/equiv)

# The final netlist against the RTL, where sign-off's register pairing cannot
# judge it. The netlist is taken as built, so no stage runs again.
equiv-final: EQUIV_LIBS += $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
                 SIMPLE_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
equiv-final:
	test -f $(BUILD)/6_final.v
	$(call run_equivalence,$(BUILD)/6_final.v,$(BUILD)/equiv_final)

ci-flow: $(BUILD)/3_1_global.odb
	$(MAKE) check-floorplan early

# The placed netlist of the present RTL against the RTL of the freeze commit.
# With make equiv on the same netlist, it shows that a change made after the
# freeze kept the function.
FREEZE_COMMIT ?= f411a91
FREEZE_RTL     = $(BUILD)/freeze

$(FREEZE_RTL)/$(FREEZE_COMMIT):
	rm -rf $(FREEZE_RTL) && mkdir -p $@
	git archive $(FREEZE_COMMIT) rtl | tar -x -C $@

equiv-freeze: $(BUILD)/3_1_global.odb $(FREEZE_RTL)/$(FREEZE_COMMIT)
	$(call run_equivalence,$(BUILD)/3_1_global.v,$(BUILD)/equiv-freeze,$(addprefix $(FREEZE_RTL)/$(FREEZE_COMMIT)/,$(RTL_FILES)))

# The three steppings and the fast grade from the sources with their views, the
# sign-off command on each, then the project's own checks on each. A signs off
# while the B and C databases and the grade are made, B beside A, then C and the
# grade once A and B are done, so that no more than two sign-off runs share the
# memory. Every step runs, each part's output goes to its own log, and any
# failure fails the target.
SIGNOFF_STATUS ?= $(dir $(BUILD))status
B_CHECKS = CHECK_BUILD=$(ECO_BUILD) CHECK_PLACED=$(BUILD)/3_1_global.def CHECK_DIR=$(ECO_BUILD)/checks \
           CHECK_SDCS="$(B_SDC_FILES)" CHECK_HOLD_UNCERTAINTY=10 CHECK_MAX_TRANSITION=100
C_CHECKS = CHECK_BUILD=$(ECO_C_BUILD) CHECK_PLACED=$(BUILD)/3_1_global.def CHECK_DIR=$(ECO_C_BUILD)/checks \
           CHECK_SDCS="$(B_SDC_FILES)" CHECK_HOLD_UNCERTAINTY=10 CHECK_MAX_TRANSITION=100

signoff: views
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@{ $(MAKE) --no-print-directory stepping-a > $(SIGNOFF_STATUS)/a.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/a; } & \
	a_job=$$!; \
	$(MAKE) --no-print-directory databases-bc > $(SIGNOFF_STATUS)/databases.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/databases; \
	{ $(MAKE) --no-print-directory stepping-b > $(SIGNOFF_STATUS)/b.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/b; } & \
	b_job=$$!; \
	$(MAKE) --no-print-directory fast views-fast > $(SIGNOFF_STATUS)/fast_layout.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/fast_layout; \
	wait $$a_job; \
	{ $(MAKE) --no-print-directory stepping-c > $(SIGNOFF_STATUS)/c.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/c; } & \
	c_job=$$!; \
	wait $$b_job; \
	$(MAKE) --no-print-directory stepping-fast > $(SIGNOFF_STATUS)/fast.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/fast; \
	wait $$c_job; \
	failed=0; \
	for part in a databases b fast_layout c fast; do \
	    status=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo none); \
	    grep -h -E '^SIGNOFF |^(check|own|targets|SCAN|XPROP|views|spares)' $(SIGNOFF_STATUS)/$$part.log | tail -12; \
	    echo "== $$part: exit $$status (log $(SIGNOFF_STATUS)/$$part.log)"; \
	    test "$$status" = 0 || failed=1; \
	done; \
	test $$failed -eq 0

stepping-a:
	@failed=0; \
	taskset -c $(CPUS) signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D build=$(BUILD) || failed=1; \
	$(MAKE) --no-print-directory -k check-targets check-scan check-xprop check-spares CHECK_BUILD=$(BUILD) CHECK_CPUS=$(CPUS) || failed=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(BUILD)/views VIEW_NAME=jtb CHECK_CPUS=$(CPUS) || failed=1; \
	test $$failed -eq 0

databases-bc:
	@failed=0; \
	$(MAKE) --no-print-directory eco eco-gds eco-equiv views-b || failed=1; \
	$(MAKE) --no-print-directory c-sources c-cases c-synth c-equiv || failed=1; \
	$(MAKE) --no-print-directory eco-c eco-c-gds eco-c-equiv views-c || failed=1; \
	test $$failed -eq 0

stepping-b:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-b || failed=1; \
	$(MAKE) --no-print-directory -k check-targets check-scan check-xprop check-spares $(B_CHECKS) CHECK_CPUS=$(CPUS) || failed=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_BUILD)/views VIEW_NAME=jtb_b CHECK_CPUS=$(CPUS) || failed=1; \
	test $$failed -eq 0

stepping-c:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-c || failed=1; \
	$(MAKE) --no-print-directory -k check-targets check-scan check-xprop check-spares $(C_CHECKS) SPARES_FLAGS=--allow-used CHECK_CPUS=$(CPUS) || failed=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_C_BUILD)/views VIEW_NAME=jtb_c CHECK_CPUS=$(CPUS) || failed=1; \
	test $$failed -eq 0

stepping-fast:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-fast || failed=1; \
	$(MAKE) --no-print-directory checks-fast || failed=1; \
	test $$failed -eq 0

model:
	$(MAKE) -C protocol

# doc/layout.png is drawn from the final A layout and committed with this rule.
PYTHON_EXE  ?= /opt/eda/bin/python3
PICTURE_DEF ?= $(BUILD)/6_final.def
picture:
	@mkdir -p $(BUILD)/logs
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURE_DEF) --png doc/layout.png \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -5 $(BUILD)/logs/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------- stepping C expected values
-include eco/c_cases.mk
-include eco/c_faults.mk
