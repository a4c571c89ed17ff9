# ============================================================================
# eco.mk : command lines of the stepping B ECO
# ============================================================================

# ---------------------------------------------------------------- ECO on the A database
# $(1) A build folder, $(2) B build folder
define run_eco
	@mkdir -p $(2)/logs $(2)/reports
	A_BUILD=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) ECO_SESSION="laypnr -threads $(THREADS) -exit" \
	    $(PIN) laypnr -threads $(THREADS) -exit eco/jtb_b.tcl \
	    > $(2)/logs/eco.log 2>&1 || { tail -20 $(2)/logs/eco.log; exit 1; }
endef

# ---------------------------------------------------------------- one corner of a B database
# Hold of every endpoint, as the ECO's corner session reads it.
# $(1) B build folder, $(2) corner, $(3) output
define run_hold_scan
	@mkdir -p $(dir $(3))
	SCAN_TASK=timing SCAN_CORNER=$(2) SCAN_DB=$(1)/6_final.odb SCAN_SPEF=$(1)/6_final.spef SCAN_OUT=$(3) \
	    SCAN_HOLD_TARGET=1e9 BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PIN) laypnr -threads $(THREADS) -exit eco/hold_scan.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# ---------------------------------------------------------------- B netlist against the A netlist
# Both sides are routed netlists of the same cells, so registers are paired one to
# one and compared from the first cycle. The checker refuses links and inputs in
# its own folder: it runs in the real folder with both netlists one level below.
# $(1) A netlist, $(2) B netlist, $(3) folder
define run_eco_equivalence
	@rm -rf $(3) && mkdir -p $(3)/a $(3)/b
	cp $(1) $(3)/a/jtb.v
	cp $(2) $(3)/b/jtb.v
	cd $$(realpath $(3)) && printf '%s\n' \
	    "input_paths: ['a/jtb.v', 'b/jtb.v']" \
	    "verilog_design1_top: 'jtb'" \
	    "verilog_design2_top: 'jtb'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "mode: strict" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > job.yaml \
	    && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# ---------------------------------------------------------------- stepping C ECO on the B database
# The final session times the spliced DEF.
# The mapping session writes the patched DEF and the route session routes the
# changed nets from it with all others held. Where the route leaves markers at
# the inputs of spares, it lists them and the mapping runs again without them,
# three times at most; each try keeps its logs.
# $(1) B build folder, $(2) C build folder
define run_eco_c_mapped
	@mkdir -p $(2)/logs $(2)/reports
	rm -f $(2)/reports/eco_c_excluded.txt
	for attempt in 1 2 3; do \
	    B_BUILD=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) ECO_SESSION="laypnr -threads $(THREADS) -exit" \
	        ECO_C_HOOKS_TCL=tools/eco_c_hooks.tcl $(PIN) laypnr -threads $(THREADS) -exit eco/jtb_c.tcl \
	        > $(2)/logs/eco.log 2>&1 || { tail -20 $(2)/logs/eco.log; exit 1; }; \
	    cp $(2)/logs/eco.log $(2)/logs/eco_try$$attempt.log; \
	    BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) ECO_C_HOOKS_TCL=tools/eco_c_hooks.tcl \
	        $(PIN) laypnr -threads $(THREADS) -exit eco/c_route.tcl > $(2)/logs/route.log 2>&1; \
	    status=$$?; cp $(2)/logs/route.log $(2)/logs/route_try$$attempt.log; \
	    test $$status -eq 0 && exit 0; \
	    tail -5 $(2)/logs/route.log; \
	    grep -q "which the next mapping leaves out" $(2)/logs/route.log || exit 1; \
	done; echo "eco-c: the contained route failed in three mappings"; exit 1
endef

# $(1) C build folder
define run_eco_c_final
	BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) ECO_SESSION="laypnr -threads $(THREADS) -exit" \
	    ECO_C_HOOKS_TCL=tools/eco_c_hooks.tcl $(PIN) laypnr -threads $(THREADS) -exit eco/c_final.tcl \
	    > $(1)/logs/final.log 2>&1 || { tail -20 $(1)/logs/final.log; exit 1; }
endef

# ---------------------------------------------------------------- C netlist against its reference netlist
# The reference is the patched RTL synthesized by tools/synth.tcl, which keeps
# the registers and their names, so registers pair one to one and are compared
# from the first cycle. Its scan outputs are tied low and the C netlist's carry
# the chains, so both copies drop them, and scan_en is held at 0.
# $(1) reference netlist, $(2) C netlist, $(3) folder
define run_c_equivalence
	@rm -rf $(3) && mkdir -p $(3)/reference $(3)/netlist
	python3 tools/drop_scan_out.py $(1) $(3)/reference/jtb.v
	python3 tools/drop_scan_out.py $(2) $(3)/netlist/jtb.v
	cd $$(realpath $(3)) && printf '%s\n' \
	    "input_paths: ['reference/jtb.v', 'netlist/jtb.v']" \
	    "verilog_design1_top: 'jtb'" \
	    "verilog_design2_top: 'jtb'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "mode: strict" \
	    "clock: ['clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > job.yaml \
	    && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
