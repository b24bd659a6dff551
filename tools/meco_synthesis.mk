# ============================================================================
# meco_synthesis.mk : gatesyn and eqcheck runs of the metal-only change
# ============================================================================

# The patched RTL is synthesized only as the reference of the change, for
# the sign-off's equivalence check. Release 1.3's stages serve as hints.
MECO_SYNTH_DIR := $(MECO_DIR)/synth
MECO_RTL_FILES  = $(addprefix $(MECO_SRC)/,$(shell sed -e 's://.*::' $(MECO_SRC)/rtl/files.f 2>/dev/null))

$(MECO_SYNTH_DIR)/inputs.sha256: $(MECO_SRC)/applied FORCE
	$(call content_stamp,$(wildcard $(MECO_SRC)/rtl/*) $(MECO_SDC) tools/synth.tcl tools/meco_synthesis.mk $(LIB_SLOW) $(LEF_ALL),$(SYNTH_VERSION) threads=$(THREADS))

$(MECO_SYNTH_DIR)/rdp.v: $(MECO_SYNTH_DIR)/inputs.sha256
	cd $(MECO_SRC) && SYNTH_LIBERTY="$(abspath $(LIB_SLOW))" SYNTH_TECH_LEF="$(abspath $(LEF_TECH))" \
	    SYNTH_LEF="$(abspath $(LEF_CELLS) $(LEF_SRAMS))" \
	    $(SYNTH_TOOL) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	    rtl/files.f $(abspath $(MECO_SDC)) $(abspath $(@D)) $(THREADS) > $(abspath $(@D))/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

.PHONY: meco-synth meco-equivalence
meco-synth: $(MECO_SYNTH_DIR)/rdp.v

# The change's final netlist against the patched RTL
MECO_EQ_NETLIST ?= $(MECO_FLOW)/final.v

meco-equivalence: meco-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(MECO_EQ_NETLIST) EQ_HINTS=$(LP_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_meco EQ_RTL_FILES="$(MECO_RTL_FILES)"
