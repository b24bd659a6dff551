# ============================================================================
# eco.mk : gatesyn and eqcheck runs of the patched RTL of the ECO
# ============================================================================

# The patched copy is synthesized with the script and views of the main
# netlist. Its file list names files below the copy, so the run starts there.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_SRC)/applied $(wildcard $(ECO_SRC)/rtl/*) $(SYNTH_SDC) tools/synth.tcl tools/eco.mk $(LIB_SLOW) $(LEF_ALL),$(SYNTH_VERSION) threads=$(THREADS))

$(ECO_SYNTH_DIR)/rdp.v: $(ECO_SYNTH_DIR)/inputs.sha256
	cd $(ECO_SRC) && SYNTH_LIBERTY="$(abspath $(LIB_SLOW))" SYNTH_TECH_LEF="$(abspath $(LEF_TECH))" \
	    SYNTH_LEF="$(abspath $(LEF_CELLS) $(LEF_SRAMS))" \
	    $(SYNTH_TOOL) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	    rtl/files.f $(abspath $(SYNTH_SDC)) $(abspath $(@D)) $(THREADS) > $(abspath $(@D))/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/rdp.v

# ----------------------------------------------------------------------------
# Equivalence of the ECO's final netlist with the patched RTL
# ----------------------------------------------------------------------------

ECO_EQ_REF := $(EQ_DIR)/reference_$(ECO_NAME)
ECO_EQ_RUN := $(EQ_DIR)/$(ECO_NAME)_final
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_EQ_REF)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_SRC)/applied $(wildcard $(ECO_SRC)/rtl/*) $(EQ_LIBS) tools/eco.mk,$(SYNTH_VERSION))

$(ECO_EQ_REF)/rdp_ref.v: $(ECO_EQ_REF)/inputs.sha256
	$(SYNTH_TOOL) ref --top rdp $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(@D)/findings.txt -o $@ $(ECO_RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 30 $(@D)/ref.log; exit 1; }

$(ECO_EQ_RUN)/inputs.sha256: $(ECO_FLOW)/final.v $(ECO_EQ_REF)/rdp_ref.v FORCE
	$(call content_stamp,$(ECO_FLOW)/final.v $(ECO_EQ_REF)/rdp_ref.v $(ECO_SYNTH_DIR)/stages/ladder.txt $(EQ_JOB) tools/eco.mk,$(EQ_VERSION))

$(ECO_EQ_RUN)/pass: $(ECO_EQ_RUN)/inputs.sha256
	rm -rf $(@D)/in $(@D)/pass
	mkdir -p $(@D)/in
	cp $(ECO_EQ_REF)/rdp_ref.v $(ECO_EQ_REF)/rdp_ref.v.boxes $(@D)/in/
	cp $(EQ_LIBS) $(@D)/in/
	cp -r $(ECO_SYNTH_DIR)/stages $(@D)/in/stages
	cp $(EQ_JOB) $(@D)/job.yaml
	perl -0pe '$(foreach port,$(SCAN_OUTPUTS),s/(module\s+rdp\s*\x28[^;]*?)\s*,\s*$(port)\b/$$1/s; s/\boutput(\s+\[[^]]*\]\s+$(port)\s*;)/wire$$1/;)' \
	    $(ECO_FLOW)/final.v > $(@D)/in/rdp_net.v
	! grep -qE '^\s*output\b.*\b($(subst $() ,|,$(SCAN_OUTPUTS)))\b' $(@D)/in/rdp_net.v
	cd $$(realpath $(@D)) && start=$$(date +%s) && status=0 \
	    && { $(EQ_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } \
	    && echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt \
	    && tail -n 5 run.log && test $$status -eq 0
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQ_RUN)/pass
