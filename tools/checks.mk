# ============================================================================
# checks.mk : command lines of the layout and netlist checks
# ============================================================================

# $(1) DEF, $(2) SPEF, $(3) clock report
define run_clock_check
	BUILD_DIR=$(CHECK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(3) \
	    taskset -c $(CHECK_CPUS) laypnr -threads 2 -exit scripts/check_clock.tcl > $(CHECK_DIR)/clock.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/clock.log; exit 1; }
endef

# $(1) netlist, $(2) SDC, $(3) constraints as written back by the timer
define run_constraint_dump
	BUILD_DIR=$(CHECK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(1) CHECK_SDC=$(2) CHECK_OUT=$(3) \
	    taskset -c $(CHECK_CPUS) laypnr -threads 2 -exit scripts/check_constraints.tcl > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# $(1) bench, $(2) word of its verdict line, $(3) plusargs. Zero delay, from X.
define run_netlist_sim
	@mkdir -p $(CHECK_DIR)
	taskset -c $(CHECK_CPUS) poppy sim -nospecify --timescale 1ns/1ps --top $(1) --threads 2 --cache $(CHECK_DIR)/poppy \
	    $(CHECK_CELLS)/*.v macros/*.sv $(CHECK_NETLIST) tb/$(1).sv $(3) > $(CHECK_DIR)/$(1).log 2>&1; \
	    status=$$?; grep -v 'names an instance and a net' $(CHECK_DIR)/$(1).log | tail -20; \
	    test $$status -eq 0 && grep -qx '$(2) PASS' $(CHECK_DIR)/$(1).log && ! grep -q '$(2) FAIL' $(CHECK_DIR)/$(1).log
endef

# $(1) corner, $(2) max or min
define run_input_paths
	BUILD_DIR=$(INPUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(INPUT_BUILD)/6_final.odb \
	    INPUT_SPEF=$(INPUT_SIGNOFF)/parasitics/$(1).spef INPUT_CORNER=$(1) INPUT_DELAY=$(2) INPUT_OUT=$(INPUT_DIR)/$(1)_$(2).rpt \
	    taskset -c $(CHECK_CPUS) laypnr -threads 1 -exit scripts/input_paths.tcl > $(INPUT_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(INPUT_DIR)/$(1)_$(2).log; exit 1; }
endef

# $(1) layout, $(2) report
define run_depth_path
	BUILD_DIR=$(DEPTH_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) DEPTH_ODB=$(1) DEPTH_OUT=$(2) \
	    taskset -c $(CHECK_CPUS) laypnr -threads 1 -exit scripts/depth_path.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(1) layout, $(2) report, $(3) 1 where the clock tree is built
define run_endpoint_classes
	BUILD_DIR=$(dir $(2)) PLATFORM_DIR=$(PLATFORM_DIR) CLASS_ODB=$(1) CLASS_OUT=$(2) CLASS_PROPAGATED=$(or $(3),0) \
	    taskset -c $(CHECK_CPUS) laypnr -threads 1 -exit scripts/endpoint_classes.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(1) value of scan_en, $(2) endpoint table. Hold of every endpoint at FF.
define run_pair_hold_endpoints
	BUILD_DIR=$(PAIR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CORNERS=FF SCAN_EN=$(1) HOLD_SDC=$(PAIR_SDC) \
	    FINAL_ODB=$(PAIR_BUILD)/6_final.odb FINAL_SPEF=$(PAIR_SPEF) HOLD_OUT=$(2) \
	    taskset -c $(PAIR_CPUS) laypnr -threads 1 -exit scripts/hold_endpoints.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(1) corner, $(2) report. Transitions above PAIR_SLEW_FLOOR.
define run_slew_report
	BUILD_DIR=$(PAIR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) GAP_CORNER=$(1) GAP_SDC=$(PAIR_SDC) GAP_FLOOR=$(PAIR_SLEW_FLOOR) \
	    GAP_DB=$(PAIR_BUILD)/6_final.odb GAP_SPEF=$(PAIR_SPEF) GAP_OUT=$(2) \
	    taskset -c $(PAIR_CPUS) laypnr -threads 1 -exit scripts/slew_gap.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(1) SPEF. The router's own extraction of the final layout.
define run_router_extraction
	BUILD_DIR=$(PAIR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_ODB=$(PAIR_BUILD)/6_final.odb ROUTER_SPEF=$(1) \
	    taskset -c $(PAIR_CPUS) laypnr -threads 1 -exit scripts/router_extract.tcl > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
endef

# $(1) corner, $(2) output. SRAM input slack with and without the check derate.
define run_sram_checks
	BUILD_DIR=$(PAIR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_CORNER=$(1) SRAM_SDC=$(PAIR_SDC) \
	    SRAM_ODB=$(PAIR_BUILD)/6_final.odb SRAM_SPEF=$(PAIR_SPEF) SRAM_OUT=$(2) \
	    taskset -c $(PAIR_CPUS) laypnr -threads 1 -exit scripts/sram_checks.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(1) layout, $(2) SPEF, $(3) corners, $(4) level of scan_en, $(5) endpoint list
define run_hold_endpoints
	BUILD_DIR=$(dir $(5)) PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(1) FINAL_SPEF=$(2) HOLD_CORNERS="$(3)" SCAN_EN=$(4) \
	    HOLD_OUT=$(5) taskset -c $(CHECK_CPUS) laypnr -threads 2 -exit scripts/hold_endpoints.tcl > $(5).log 2>&1 \
	    || { tail -20 $(5).log; exit 1; }
endef
