# ============================================================================
# Makefile : runs the Murphi models of the tape window
# ============================================================================

RUMUR   ?= rumur
CC      ?= gcc
LIMIT   ?= 300
RUN     ?=
BUILD   ?= $(abspath $(CURDIR)/../build/protocol)

CFLAGS  := -O2 -mcx16 -std=gnu11
RFLAGS  := --deadlock-detection off --threads 1

# ---------------------------------------------------------------- runs
# name  model  expected result  constant overrides
RUNS := messages messages_forced_drain messages_unsettled messages_level_0 messages_level_0_unsettled \
        messages_close_unheld pipeline_w4 pipeline_w2 pipeline_w2_forward

messages.model                 := tape_messages
messages.expect                := pass
messages.set                   :=

messages_forced_drain.model    := tape_messages
messages_forced_drain.expect   := pass
messages_forced_drain.set      := FORCED_DRAIN=true

messages_unsettled.model       := tape_messages
messages_unsettled.expect      := last row left before its document ended
messages_unsettled.set         := FORCED_DRAIN=true ROW_SETTLED=false

messages_level_0.model         := tape_messages
messages_level_0.expect        := pass
messages_level_0.set           := FORCED_DRAIN=true DRAIN_LEVEL=0

messages_level_0_unsettled.model  := tape_messages
messages_level_0_unsettled.expect := last row left before its document ended
messages_level_0_unsettled.set    := DRAIN_LEVEL=0 ROW_SETTLED=false

messages_close_unheld.model    := tape_messages
messages_close_unheld.expect   := record path overflow
messages_close_unheld.set      := FORCED_DRAIN=true CLOSE_HELD=false

pipeline_w4.model              := stack_pipeline
pipeline_w4.expect             := pass
pipeline_w4.set                :=

pipeline_w2.model              := stack_pipeline
pipeline_w2.expect             := DR-7: refill read and spill write
pipeline_w2.set                := WINDOW=2

pipeline_w2_forward.model      := stack_pipeline
pipeline_w2_forward.expect     := pass
pipeline_w2_forward.set        := WINDOW=2 FORWARD=true

.PHONY: all clean $(RUNS)

all: $(RUNS)
	@cd $(BUILD) && ! grep -q '^FAIL' $(addsuffix .result,$(RUNS))

# A run fails when the verifier's verdict differs from the expected one, and
# when it is cut off by the time limit. Each run keeps going past a failure so
# the summary lists every run.
$(RUNS): %:
	@mkdir -p $(BUILD)
	@cp $($*.model).m $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *:" $(BUILD)/$*.m || { echo "FAIL $*: no constant $$name" > $(BUILD)/$*.result; exit 0; }; \
	  sed -i "s/^\(  $$name *:\).*/\1 $$value;/" $(BUILD)/$*.m; \
	done
	@cd $(BUILD) && { \
	  $(RUMUR) $(RFLAGS) -o $*.c $*.m > $*.log 2>&1 \
	  && $(CC) $(CFLAGS) -o $* $*.c -lpthread >> $*.log 2>&1; \
	} || { echo "FAIL $*: model did not build (see $*.log)" > $*.result; }
	@cd $(BUILD) && test -e $*.result && grep -q "^FAIL $*: model did not build" $*.result || { \
	  start=$$(date +%s); \
	  $(RUN) timeout $(LIMIT) ./$* > $*.out 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $*.out | tail -1); \
	  found=$$(grep -E 'liveness property .* violated' $*.out | sed 's/^\s*//;s/:$$//'); \
	  test -n "$$found" || found=$$(grep -A2 'error trace for' $*.out | grep -v '^\s*$$' | sed -n 2p | sed 's/^\s*//'); \
	  if [ $$status -eq 124 ]; then verdict="FAIL $*: over $(LIMIT) s, cut the model down"; \
	  elif [ "$(strip $($*.expect))" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $*.out; then verdict="PASS $*: no error"; \
	    else verdict="FAIL $*: $${found:-verifier exit $$status}"; fi; \
	  else \
	    if [ $$status -ne 0 ] && grep -qF '$(strip $($*.expect))' $*.out; then verdict="PASS $*: expected counterexample, $$found"; \
	    else verdict="FAIL $*: expected counterexample not found"; fi; \
	  fi; \
	  echo "$$verdict ($$states, $$seconds s)" > $*.result; \
	}
	@cat $(BUILD)/$*.result

clean:
	rm -rf $(BUILD)
