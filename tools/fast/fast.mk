# ============================================================================
# fast.mk : synthesis of the fast grade with hold multiplexers
# ============================================================================

# Included by the grade's Makefile after tools/flow.mk. The registers of
# fast/hold_mux_registers.txt keep their enable multiplexers and get no clock gate.
FAST_BUILD     ?= $(BUILD)
FAST_SYNTH_SDC ?= $(FUNC_SDC)
HOLD_MUX_FILE  ?= fast/hold_mux_registers.txt
HOLD_MUX_REGISTERS = $(shell grep -v '^\#' $(HOLD_MUX_FILE))

$(FAST_BUILD)/fast_synth.tcl: tools/synth.tcl $(HOLD_MUX_FILE)
	@mkdir -p $(@D)
	sed 's/^set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4$$/& -except {$(HOLD_MUX_REGISTERS)}/' tools/synth.tcl > $@
	@grep -q -- '-except {u_tape' $@ || { echo "hold multiplexer line not placed in $@"; rm -f $@; exit 1; }

fast-synth: $(FAST_BUILD)/fast_synth.tcl
	@mkdir -p $(FAST_BUILD)/synth
	SYNTH_OUT=$(FAST_BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FAST_SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) $(PIN) gatesyn $(FAST_BUILD)/fast_synth.tcl > $(FAST_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(FAST_BUILD)/synth/synth.log; exit 1; }
	@grep 'FLOW-040\|SEQ-011' $(FAST_BUILD)/synth/synth.log

# The placed netlist against the RTL, with the hints of the grade's synthesis.
fast-equiv:
	$(call run_equivalence,$(FAST_BUILD)/3_1_global.v,$(FAST_BUILD)/equiv)

.PHONY: fast-synth fast-equiv
