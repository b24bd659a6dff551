# ============================================================================
# grade.mk : gatesyn and eqcheck runs of the 160 MHz grade
# ============================================================================

# The grade's copy is synthesized with the script and views of the main
# netlist and the grade's constraints. The estimate carries the SDC's 5%
# derate and aims at 95% of the period, for the scan flip-flops that the
# flow swaps in after the floorplan.
GRADE_ESTIMATE := derate 0.05 aim 0.95

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_SRC)/applied FORCE
	$(call content_stamp,$(wildcard $(GRADE_SRC)/rtl/*) $(GRADE_SDC) tools/synth.tcl tools/grade.mk $(LIB_SLOW) $(LEF_ALL),$(SYNTH_VERSION) threads=$(THREADS))

$(GRADE_SYNTH_DIR)/rdp.v: $(GRADE_SYNTH_DIR)/inputs.sha256
	cd $(GRADE_SRC) && SYNTH_LIBERTY="$(abspath $(LIB_SLOW))" SYNTH_TECH_LEF="$(abspath $(LEF_TECH))" \
	    SYNTH_LEF="$(abspath $(LEF_CELLS) $(LEF_SRAMS))" \
	    $(SYNTH_TOOL) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	    rtl/files.f $(abspath $(GRADE_SDC)) $(abspath $(@D)) $(THREADS) "" "$(GRADE_ESTIMATE)" \
	    > $(abspath $(@D))/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_estimate)
	@cat $(@D)/summary.txt

.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_DIR)/rdp.v

# ----------------------------------------------------------------------------
# Equivalence of the grade's netlists with its RTL
# ----------------------------------------------------------------------------

# The runs of equivalence.mk, with the grade's copy as the reference and its
# synthesis stages as hints
GRADE_EQ_NETLIST ?= $(GRADE_FLOW)/6_detail_place.v

.PHONY: grade-equivalence
grade-equivalence: grade-source
	$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_EQ_NETLIST) EQ_HINTS=$(GRADE_SYNTH_DIR)/stages \
	    EQ_REF=$(EQ_DIR)/reference_$(GRADE) EQ_RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))"
