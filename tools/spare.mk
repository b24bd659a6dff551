# ============================================================================
# spare.mk : eqcheck runs of the spare-cell base
# ============================================================================

# The base's netlists against release 1.3's patched RTL, with release 1.3's
# synthesis stages as hints. The spare gates drive nothing and the spare
# flip-flops feed only scan data pins, so the check needs no setting of
# its own for them.
SPARE_EQ_NETLIST ?= $(SPARE_FLOW)/6_detail_place.v

.PHONY: spare-equivalence
spare-equivalence: lp-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(SPARE_EQ_NETLIST) EQ_HINTS=$(LP_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_lp EQ_RTL_FILES="$(LP_RTL_FILES)"
