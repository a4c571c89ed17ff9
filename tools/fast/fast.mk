# ============================================================================
# fast.mk : synthesis of the fast grade with hold multiplexers
# ============================================================================

# Included by mk/fast.mk. The registers of the hold list keep their enable
# multiplexers and get no clock gate. A name in -except that matches nothing
# is only a warning, so the netlist is checked against the list, and one that
# fails is set aside and the stage fails.
ifeq ($(GRADE),fast)
HOLD_MUX_REGISTERS = $(shell grep -v '^\#' $(HOLD_MUX_FILE))
SYNTH_INPUTS      += $(HOLD_MUX_FILE) tools/fast/fast.mk scripts/check_hold_mux.py

define run_synthesis
	@mkdir -p $(1)
	sed 's/^set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4$$/& -except {$(HOLD_MUX_REGISTERS)}/' tools/synth.tcl > $(1)/synth.tcl
	@grep -q -- '-except {u_' $(1)/synth.tcl || { echo "hold multiplexer line not placed in $(1)/synth.tcl"; exit 1; }
	SYNTH_OUT=$(1) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(PIN) gatesyn $(1)/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep 'FLOW-040\|SEQ-011' $(1)/synth.log
	python3 scripts/check_hold_mux.py --netlist $(1)/jtb.v --registers $(HOLD_MUX_FILE) --gate-cell ICGx1_ASAP7_75t_L \
	    --gates $(HOLD_MUX_GATES) --bits $(HOLD_MUX_BITS) > $(1)/hold_mux.rpt 2>&1 \
	    || { cat $(1)/hold_mux.rpt; mv -f $(1)/jtb.v $(1)/jtb.v.rejected; exit 1; }
	@tail -2 $(1)/hold_mux.rpt
endef
endif
