# ============================================================================
# lp.mk : gatesyn and eqcheck runs of the low-power derivative
# ============================================================================

# The derivative's copy is synthesized with the script and views of release
# 1.1's netlist and the derivative's constraints, at 7.5 and 15 ns. The
# instantiated clock gates are kept as they stand.
$(LP_SYNTH_DIR)/inputs.sha256: $(LP_SRC)/applied FORCE
	$(call content_stamp,$(wildcard $(LP_SRC)/rtl/*) $(LP_SDC) tools/synth.tcl tools/lp.mk $(LIB_SLOW) $(LEF_ALL),$(SYNTH_VERSION) threads=$(THREADS))

$(LP_SYNTH_DIR)/rdp.v: $(LP_SYNTH_DIR)/inputs.sha256
	cd $(LP_SRC) && SYNTH_LIBERTY="$(abspath $(LIB_SLOW))" SYNTH_TECH_LEF="$(abspath $(LEF_TECH))" \
	    SYNTH_LEF="$(abspath $(LEF_CELLS) $(LEF_SRAMS))" \
	    $(SYNTH_TOOL) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	    rtl/files.f $(abspath $(LP_SDC)) $(abspath $(@D)) $(THREADS) > $(abspath $(@D))/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_estimate)
	@cat $(@D)/summary.txt

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_DIR)/rdp.v

# ----------------------------------------------------------------------------
# Equivalence of the derivative's netlists with its RTL
# ----------------------------------------------------------------------------

# The runs of equivalence.mk, with the derivative's copy as the reference
# and its synthesis stages as hints
LP_EQ_NETLIST ?= $(LP_FLOW)/6_detail_place.v

.PHONY: lp-equivalence
lp-equivalence: lp-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(LP_EQ_NETLIST) EQ_HINTS=$(LP_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_lp EQ_RTL_FILES="$(LP_RTL_FILES)"
