# ============================================================================
# mem.mk : gatesyn and eqcheck runs of the memory derivative
# ============================================================================

# The derivative's RTL is synthesized with release 1.3's script and
# settings, with the views of its own macros.
MEM_SYNTH_DIR := $(MEM_DIR)/synth

$(MEM_SYNTH_DIR)/inputs.sha256: $(MEM_SRC)/applied $(MEM_LIB_SLOW) FORCE
	$(call content_stamp,$(wildcard $(MEM_SRC)/rtl/*) $(MEM_SDC) tools/synth.tcl tools/mem.mk $(MEM_LIB_SLOW) $(LEF_TECH) $(LEF_CELLS) $(MEM_LEF_SRAMS),$(SYNTH_VERSION) threads=$(THREADS))

$(MEM_SYNTH_DIR)/rdp.v: $(MEM_SYNTH_DIR)/inputs.sha256
	cd $(MEM_SRC) && SYNTH_LIBERTY="$(abspath $(MEM_LIB_SLOW))" SYNTH_TECH_LEF="$(abspath $(LEF_TECH))" \
	    SYNTH_LEF="$(abspath $(LEF_CELLS) $(MEM_LEF_SRAMS))" \
	    $(SYNTH_TOOL) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	    rtl/files.f $(abspath $(MEM_SDC)) $(abspath $(@D)) $(THREADS) > $(abspath $(@D))/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

.PHONY: mem-synth mem-equivalence
mem-synth: $(MEM_SYNTH_DIR)/rdp.v

# The derivative's netlists against its RTL, with its synthesis stages as
# hints
MEM_EQ_NETLIST ?= $(MEM_FLOW)/6_detail_place.v

mem-equivalence: mem-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(MEM_EQ_NETLIST) EQ_HINTS=$(MEM_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_mem EQ_RTL_FILES="$(MEM_RTL_FILES)" EQ_LIBS="$(MEM_LIB_SLOW)" EQ_JOB=tools/equivalence_mem.yaml
