# ============================================================================
# sim.mk : testbench runs in Poppy and Verilator
# ============================================================================

SIM_DIR     ?= build/tb
SIM_CPUS    ?= 8,9
SIM_PERIOD  ?= 1.176
SIM_RTL     ?= $(if $(strip $(RTL_FILES)),$(RTL_FILES),rtl/jtb_pkg.sv $(filter-out rtl/jtb_pkg.sv,$(wildcard rtl/*.sv)))
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SIM_CELLS   ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES    = $(SIM_RTL) $(wildcard macros/*.sv) $(SIM_CELLS) tb/jtb_tb.sv

# One word a run; a slash separates its plusargs.
SIM_RUNS    ?= test=workload test=review test=pressure/seed=1 test=pressure/seed=2/drain=2 \
               test=errors test=registers test=resets test=stall_count \
               test=last_row test=core_reset test=bursts test=record_rows test=record_rate test=record_spread \
               test=record_refill

# ---------------------------------------------------------------- case files
.PHONY: cases sim sim-verilator

cases:
	python3 model/make_cases.py

# ---------------------------------------------------------------- Verilator
$(SIM_DIR)/verilator/Vjtb_tb: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	taskset -c $(SIM_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module jtb_tb -Mdir $(SIM_DIR)/verilator $(SIM_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/Vjtb_tb
	@failed=0; for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | sed 's#=#-#g; s#/#_#g'); \
	    args="+$$(echo $$run | sed 's#/# +#g') +period_ns=$(SIM_PERIOD)"; \
	    start=$$(date +%s%N); \
	    taskset -c $(SIM_CPUS) $(SIM_DIR)/verilator/Vjtb_tb $$args > $(SIM_DIR)/verilator/$$name.log 2>&1; \
	    millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if grep -v '^- ' $(SIM_DIR)/verilator/$$name.log | tail -1 | grep -qx 'BENCH PASS' \
	        && ! grep -q 'BENCH FAIL' $(SIM_DIR)/verilator/$$name.log; then \
	        printf '%-36s pass  %6d ms\n' "$$run" $$millis; \
	    else \
	        printf '%-36s FAIL  %6d ms\n' "$$run" $$millis; failed=1; \
	        grep -m1 'BENCH FAIL' $(SIM_DIR)/verilator/$$name.log; \
	    fi; \
	done; exit $$failed

# ---------------------------------------------------------------- Poppy
sim: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | sed 's#=#-#g; s#/#_#g'); \
	    args="+$$(echo $$run | sed 's#/# +#g') +period_ns=$(SIM_PERIOD)"; \
	    taskset -c $(SIM_CPUS) poppy sim $(SIM_FILES) --top jtb_tb --threads 2 --cache $(SIM_DIR)/poppy/cache \
	        $$args > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(SIM_DIR)/poppy/$$name.log | grep -qx 'BENCH PASS'; then \
	        printf '%-36s pass\n' "$$run"; \
	    else \
	        printf '%-36s FAIL\n' "$$run"; failed=1; \
	        grep -m1 'BENCH FAIL' $(SIM_DIR)/poppy/$$name.log; \
	    fi; \
	done; exit $$failed

# ---------------------------------------------------------------- C faults in Poppy
# The faults of c_faults.mk again, four-state. Poppy compiles each copy at the
# start of every run, so no build step is kept.
C_POPPY_BUILD = $(C_BUILD)/faults_poppy

.PHONY: c-faults-four-state

c-faults-four-state: c-cases
	@rm -rf $(C_POPPY_BUILD) && mkdir -p $(C_POPPY_BUILD)
	@status=0; for fault in unfaulted $(C_FAULTS); do \
	    name=$$(basename $$fault .patch); out=$(C_POPPY_BUILD)/$$name; \
	    mkdir -p $$out && cp -r $(C_SRC)/rtl $$out/rtl; \
	    if [ $$fault != unfaulted ]; then \
	        patch --batch --fuzz=0 -p1 -d $$out -i $(CURDIR)/$$fault > $$out/patch.log 2>&1 || { echo "$$name: patch fails"; status=1; continue; }; \
	    fi; \
	    files="$(patsubst rtl/%,$$out/rtl/%,$(C_BASE_RTL))"; failed=0; \
	    while read -r run; do \
	        log=$$out/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	        timeout 300 taskset -c $(C_FAULT_CPUS) poppy sim $$files $(wildcard macros/*.sv) $(SIM_CELLS) $(C_SRC)/tb/jtb_tb.sv \
	            --top jtb_tb --threads 2 --cache $(C_POPPY_BUILD)/cache $$run +cases=$(C_CASES) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	        if [ $$? -eq 0 ] && tail -1 $$log | grep -qx 'BENCH PASS'; then :; else \
	            failed=$$((failed + 1)); printf '%-24s %-32s %s\n' $$name "$$run" "$$(grep -m1 'BENCH FAIL' $$log || echo 'no BENCH PASS')"; fi; \
	    done < eco/c/plusargs.txt; \
	    echo "$$name $$failed runs failed" | tee $$out/result; \
	    if [ $$name = unfaulted ]; then [ $$failed -eq 0 ] || status=1; else [ $$failed -gt 0 ] || status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "c-faults-four-state: PASS"; else echo "c-faults-four-state: FAIL"; fi; exit $$status
