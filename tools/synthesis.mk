# ============================================================================
# synthesis.mk : gatesyn synthesis and size trials
# ============================================================================

SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/rdp_func.sdc
SYNTH_INPUTS  := $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synthesis.mk \
                 $(LIB_SLOW) $(LEF_ALL)

# Views of flow/libraries.mk, the cells' Liberty first
export SYNTH_LIBERTY  := $(LIB_SLOW)
export SYNTH_TECH_LEF := $(LEF_TECH)
export SYNTH_LEF      := $(LEF_CELLS) $(LEF_SRAMS)
SIZE_LAGS     := 4 8 16

# The slack that synthesis built for, with its estimate of wires, clock tree
# and port buffers, is read from FLOW-040 into the summary.
define synth_estimate
	@sed -nE -e 's/.*FLOW-040.* is met with ([0-9.]+) ns.*/estimate_slack_ns      \1/p' \
	    -e 's/.*FLOW-040.* is missed by ([0-9.]+) ns.*/estimate_slack_ns      -\1/p' \
	    $(@D)/synth.log >> $(@D)/summary.txt
endef

# ----------------------------------------------------------------------------
# Netlist at the RTL default size
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/rdp.v

$(SYNTH_DIR)/inputs.sha256: FORCE $(LIB_SLOW)
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) threads=$(THREADS))

$(SYNTH_DIR)/rdp.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl \
	    $(RTL_LIST) $(SYNTH_SDC) $(@D) $(THREADS) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_estimate)
	@cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Size trials
# ----------------------------------------------------------------------------

# Each trial overrides LAGS on the synthesis command line. The RTL default is
# left as it is, and the trials never feed the layout.
.PHONY: synth-size
synth-size: $(foreach lags,$(SIZE_LAGS),$(SYNTH_DIR)/lags$(lags)/rdp.v)
	@printf "%-6s %8s %18s %12s %18s %10s\n" lags cells cells_no_buffers area_um2 area_no_buffers estimate_ns
	@for lags in $(SIZE_LAGS); do \
	    awk -v lags=$$lags '{value[$$1] = $$2} END {printf "%-6s %8s %18s %12s %18s %10s\n", lags, \
	        value["cells"], value["cells_no_buffers"], value["area_um2"], value["area_no_buffers"], \
	        value["estimate_slack_ns"]}' \
	        $(SYNTH_DIR)/lags$$lags/summary.txt; \
	done

.PRECIOUS: $(SYNTH_DIR)/lags%/inputs.sha256
$(SYNTH_DIR)/lags%/inputs.sha256: FORCE $(LIB_SLOW)
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) threads=$(THREADS) LAGS=$*)

$(SYNTH_DIR)/lags%/rdp.v: $(SYNTH_DIR)/lags%/inputs.sha256
	$(SYNTH_TOOL) --run-record $(@D)/run.json tools/synth.tcl \
	    $(RTL_LIST) $(SYNTH_SDC) $(@D) $(THREADS) $* > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_estimate)
