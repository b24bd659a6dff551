# ============================================================================
# equivalence.mk : eqcheck of a netlist against the RTL
# ============================================================================

EQ_TOOL      := eqcheck
EQ_VERSION   := $(shell $(EQ_TOOL) --version 2>/dev/null)
EQ_DIR       := $(BUILD)/eq
EQ_JOB       := tools/equivalence.yaml
SCAN_OUTPUTS := scan_out

# Slow-corner views of flow/libraries.mk, as synthesis reads them
EQ_LIBS := $(LIB_SLOW)

# The netlist under test and the synthesis stages that guide the proof. A
# netlist of a size trial needs its LAGS, so that the reference matches it.
NETLIST  ?= $(SYNTH_DIR)/rdp.v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_LAGS  ?=
EQ_NAME  := $(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
EQ_RUN   := $(EQ_DIR)/$(EQ_NAME)
EQ_REF   ?= $(EQ_DIR)/reference$(EQ_LAGS)

# The RTL of the reference, which a patched copy replaces
EQ_RTL_FILES ?= $(RTL_FILES)

.PHONY: eqcheck equivalence
eqcheck: $(EQ_RUN)/pass
equivalence: eqcheck

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they are left out of both sides.
$(EQ_REF)/inputs.sha256: FORCE $(EQ_LIBS)
	$(call content_stamp,$(EQ_RTL_FILES) $(EQ_LIBS) tools/equivalence.mk,$(SYNTH_VERSION) LAGS=$(EQ_LAGS))

$(EQ_REF)/rdp_ref.v: $(EQ_REF)/inputs.sha256
	$(SYNTH_TOOL) ref --top rdp $(addprefix --lib ,$(EQ_LIBS)) \
	    $(if $(EQ_LAGS),-G LAGS=$(EQ_LAGS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(@D)/findings.txt -o $@ $(EQ_RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 30 $(@D)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# The checker refuses inputs beside its job and paths through a link, so every
# input is copied one folder below the run, and the run starts in the real path.
$(EQ_RUN)/inputs.sha256: $(NETLIST) $(EQ_REF)/rdp_ref.v FORCE
	$(call content_stamp,$(NETLIST) $(EQ_REF)/rdp_ref.v $(EQ_HINTS)/ladder.txt $(EQ_JOB) tools/equivalence.mk,$(EQ_VERSION))

$(EQ_RUN)/pass: $(EQ_RUN)/inputs.sha256
	rm -rf $(@D)/in $(@D)/pass
	mkdir -p $(@D)/in
	cp $(EQ_REF)/rdp_ref.v $(EQ_REF)/rdp_ref.v.boxes $(@D)/in/
	cp $(EQ_LIBS) $(@D)/in/
	cp -r $(EQ_HINTS) $(@D)/in/stages
	cp $(EQ_JOB) $(@D)/job.yaml
	perl -0pe '$(foreach port,$(SCAN_OUTPUTS),s/(module\s+rdp\s*\x28[^;]*?)\s*,\s*$(port)\b/$$1/s; s/\boutput(\s+\[[^]]*\]\s+$(port)\s*;)/wire$$1/;)' \
	    $(NETLIST) > $(@D)/in/rdp_net.v
	! grep -qE '^\s*output\b.*\b($(subst $() ,|,$(SCAN_OUTPUTS)))\b' $(@D)/in/rdp_net.v
	cd $$(realpath $(@D)) && start=$$(date +%s) && status=0 \
	    && { $(EQ_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } \
	    && echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt \
	    && tail -n 5 run.log && test $$status -eq 0
	touch $@

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------

include tools/mutant_equivalence.mk
