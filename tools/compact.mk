# ============================================================================
# compact.mk : eqcheck runs of the compact derivative
# ============================================================================

# The derivative's netlists against release 1.5's patched RTL, with the
# stages of the synthesis that its layout starts from as hints.
COMPACT_EQ_NETLIST ?= $(COMPACT_FLOW)/6_detail_place.v

.PHONY: compact-equivalence
compact-equivalence: compact-source meco-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(COMPACT_EQ_NETLIST) EQ_HINTS=$(MECO_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_compact EQ_RTL_FILES="$(MECO_RTL_FILES)"
