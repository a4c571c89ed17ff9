# ============================================================================
# c.mk : stepping C sources, design description and reference netlist
# ============================================================================

C_BUILD     ?= build/c
C_SRC        = $(C_BUILD)/src
C_PATCH_DIR ?= eco/c
C_PATCHES    = $(sort $(wildcard $(C_PATCH_DIR)/*.patch))
C_FAULT     ?=
C_BASE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
C_BASE       = $(C_BASE_RTL) $(sort $(wildcard model/*.py tb/*.sv))
C_RTL        = $(addprefix $(C_SRC)/,$(C_BASE_RTL))

.PHONY: c-sources c-synth c-equiv

# ---------------------------------------------------------------- patched copies
$(C_BUILD)/sources.hash: FORCE
	@test -n "$(strip $(C_BASE_RTL))" || { echo "c-sources: design.json names no RTL files"; exit 1; }
	@test -n "$(strip $(C_PATCHES))" || { echo "c-sources: no patches in $(C_PATCH_DIR)"; exit 1; }
	@test -z "$(C_FAULT)" -o -f "$(C_FAULT)" || { echo "c-sources: no fault $(C_FAULT)"; exit 1; }
	$(call content_stamp,$(C_BASE) $(C_PATCHES) $(C_FAULT) eco/c.mk)

# A patch must apply exactly: a hunk that needs fuzz is rejected, and any
# reject fails the copy, which is removed so no half-patched tree is left.
# C_FAULT, one of eco/c/faults, is applied last, for a planted fault that the
# sign-off command runs its own bench check on.
$(C_SRC)/patched: $(C_BUILD)/sources.hash
	rm -rf $(C_SRC) && mkdir -p $(C_SRC)/rtl
	cp $(C_BASE_RTL) $(C_SRC)/rtl/
	cp -r model tb $(C_SRC)/
	@: > $(C_BUILD)/patch.log
	@for patch in $(abspath $(C_PATCHES) $(C_FAULT)); do \
	    echo "applying $$patch" | tee -a $(C_BUILD)/patch.log; \
	    patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(C_SRC) -i $$patch \
	        >> $(C_BUILD)/patch.log 2>&1 || { tail -20 $(C_BUILD)/patch.log; rm -rf $(C_SRC); exit 1; }; \
	done
	@touch $@

$(C_BUILD)/design.json: $(C_SRC)/patched design.json eco/c_design.py $(C_PATCH_DIR)/plusargs.txt
	python3 eco/c_design.py --design design.json --source $(C_SRC) --cases $(C_BUILD)/cases \
	    --plusargs $(C_PATCH_DIR)/plusargs.txt --out $@

c-sources: $(C_BUILD)/design.json

# ---------------------------------------------------------------- reference netlist
# Synthesis runs with the script and settings of A on the patched RTL.
$(C_BUILD)/synth.hash: $(C_SRC)/patched FORCE
	$(call content_stamp,$(C_RTL) $(SDC_FILES) tools/synth.tcl)

$(C_BUILD)/synth/jtb.v: RTL_FILES = $(C_RTL)
$(C_BUILD)/synth/jtb.v: $(C_BUILD)/synth.hash
	$(call run_synthesis,$(C_BUILD)/synth)

c-synth: $(C_BUILD)/synth/jtb.v

# The reference netlist against the patched RTL, with the hints of its own run.
c-equiv: BUILD = $(C_BUILD)
c-equiv: RTL_FILES = $(C_RTL)
c-equiv: $(C_BUILD)/synth/jtb.v
	$(call run_equivalence,$(C_BUILD)/synth/jtb.v,$(C_BUILD)/equiv)
