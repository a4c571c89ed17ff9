# ============================================================================
# proofs.mk : formal proofs of the drain, configuration copy and a mutant
# ============================================================================

PROOF_DIR  ?= build/formal
PROOF_CPUS ?= 13,14
PROOF_JOBS ?= drain_issue regs_config mutant_27
SOURCE_DIR  = build/formal/src
BROKEN_DIR  = build/formal/broken
MUTANT_DIR  = build/formal/mutants
PROOF_RTL   = jtb_tape_drain jtb_clock_gate jtb_sync jtb_reset_sync jtb_regs_port jtb_regs_core jtb_regs
MUTANT_RTL  = jtb_regs_core_m27.sv

.PHONY: proofs

# ---------------------------------------------------------------- proof copies
# The formal reader takes no concurrent assertions, so the copies leave out the
# labelled assertions of the RTL, which the bench checks instead.
$(SOURCE_DIR)/%.sv: rtl/%.sv mk/proofs.mk
	@mkdir -p $(@D)
	perl -0pe 's/^[ \t]*\w+ : assert property.*?\);\n//gms' $< > $@

# Each job also runs on a copy that breaks its property and must fail there,
# so a proof that passes on anything is caught. Every task of a job runs.
$(BROKEN_DIR)/jtb_tape_drain.sv: $(SOURCE_DIR)/jtb_tape_drain.sv
	@mkdir -p $(@D)
	sed 's/t_row   <= drain_row\[6:0\];/t_row   <= drain_row[6:0] + 7'"'"'d1;/' $< > $@
	@! cmp -s $< $@

$(BROKEN_DIR)/jtb_regs_port.sv: $(SOURCE_DIR)/jtb_regs_port.sv
	@mkdir -p $(@D)
	sed 's/^    if (cfg_send) begin$$/    if (1'"'"'b1) begin/' $< > $@
	@! cmp -s $< $@

# The core copies load with no settle cycle after the core reset and with one,
# and each must fail the fresh copy check. The copy with none, beside the port
# copy above, also breaks the settled hold.
$(BROKEN_DIR)/jtb_regs_core_no_settle.sv: $(SOURCE_DIR)/jtb_regs_core.sv
	@mkdir -p $(@D)
	sed 's/ & ~reset_tail\[0\] & ~reset_tail\[1\];$$/;/' $< > $@
	@! cmp -s $< $@

$(BROKEN_DIR)/jtb_regs_core_one_settle.sv: $(SOURCE_DIR)/jtb_regs_core.sv
	@mkdir -p $(@D)
	sed 's/ & ~reset_tail\[1\];$$/;/' $< > $@
	@! cmp -s $< $@

# ---------------------------------------------------------------- mutant copies
# Each copy carries one mutant of the sign-off draw exactly as its list gives
# it, and the miter of its job compares it with the unchanged module.
$(MUTANT_DIR)/jtb_regs_core_m27.sv: $(SOURCE_DIR)/jtb_regs_core.sv
	@mkdir -p $(@D)
	perl -0pe 's/^module jtb_regs_core \(/module jtb_regs_core_m27 (/m; \
	    s/(      copy_drain_level <= cfg_hold_drain_level;\n)(    end\n)/$$2    if (!cfg_load) begin\n$$1    end\n/' $< > $@
	@grep -q 'if (!cfg_load) begin' $@

# ---------------------------------------------------------------- jobs
proofs: $(PROOF_RTL:%=$(SOURCE_DIR)/%.sv) $(BROKEN_DIR)/jtb_tape_drain.sv $(BROKEN_DIR)/jtb_regs_port.sv \
        $(BROKEN_DIR)/jtb_regs_core_no_settle.sv $(BROKEN_DIR)/jtb_regs_core_one_settle.sv $(MUTANT_RTL:%=$(MUTANT_DIR)/%)
	@mkdir -p $(PROOF_DIR)
	@failed=0; for job in $(PROOF_JOBS); do \
	    for task in $$(sed -n '/^\[tasks\]/,/^\[options\]/p' formal/$$job.sby | grep -v '^\[' | grep .); do \
	        rm -rf $(PROOF_DIR)/$$job-$$task; \
	        start=$$(date +%s); \
	        if taskset -c $(PROOF_CPUS) timeout 600 sby -f -d $(PROOF_DIR)/$$job-$$task formal/$$job.sby $$task \
	            > $(PROOF_DIR)/$$job-$$task.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	        printf '%-24s %-14s %-5s %4d s  %s\n' $$job $$task $$verdict $$(( $$(date +%s) - start )) \
	            "$$(grep -m1 -o 'DONE ([A-Z]*, rc=[0-9]*)' $(PROOF_DIR)/$$job-$$task.log)"; \
	    done; \
	done; exit $$failed
