# ----------------------------------------------------------------------------
# released.mk : checks that run on every released layout
# ----------------------------------------------------------------------------

# Layout settings of each release, by sign-off configuration
RELEASED_NAMES := rdp rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco rdp_compact rdp_mem

RELEASED_VARS_rdp         := FLOW_OUT=$(FLOW_OUT)
RELEASED_VARS_rdp_detect  := FLOW_OUT=$(ECO_FLOW)
RELEASED_VARS_rdp_160     := $(GRADE_FLOW_VARS)
RELEASED_VARS_rdp_lp      := $(LP_FLOW_VARS)
RELEASED_VARS_rdp_spare   := $(SPARE_FLOW_VARS)
RELEASED_VARS_rdp_meco    := FLOW_OUT=$(MECO_FLOW) FLOW_SDC=$(MECO_SDC) FLOW_SHIFT_SDC=$(MECO_SHIFT_SDC)
RELEASED_VARS_rdp_compact := $(COMPACT_FLOW_VARS)
RELEASED_VARS_rdp_mem     := $(MEM_FLOW_VARS)

# ---------------------------------------------------------------------------
# Resets through set and clear arcs
# ---------------------------------------------------------------------------

# Each release's final layout with the extraction of its sign-off run
# (make signoff) or release run (make release). Every release runs, and
# any miss or error fails the target at the end. The self-test runs on
# release 1.0's layout.
RESET_ARCS_RUNS ?= $(BUILD)/signoff
RESET_ARCS_DIR  := $(BUILD)/reset_arcs

reset_arcs_spefs = RESET_ARCS_SPEF_slow=$(RESET_ARCS_RUNS)/$(1)/parasitics/slow_1p08V_125C.spef \
                   RESET_ARCS_SPEF_fast=$(RESET_ARCS_RUNS)/$(1)/parasitics/fast_1p32V_m40C.spef

define reset_arcs_release
	@$(MAKE) --no-print-directory reset-arcs $(RELEASED_VARS_$(1)) RESET_ARCS_OUT=$(RESET_ARCS_DIR)/$(1) \
	    $(call reset_arcs_spefs,$(1)) > $(RESET_ARCS_DIR)/$(1).log 2>&1 || echo "$(1)" >> $(RESET_ARCS_DIR)/missed.txt
	@sed -n -e 's/^reset_arcs \(slow\|fast\) \([a-z_]*\) *\([a-z]*\) *\([-0-9.]*\) .*/$(1) \2 \3 \1 \4/p' \
	    -e 's/^\(reset-arcs: FAIL.*\|FLOW-ERROR.*\)/$(1) \1/p' $(RESET_ARCS_DIR)/$(1).log | tee -a $(RESET_ARCS_DIR)/summary.txt

endef

.PHONY: reset-arcs-released
reset-arcs-released:
	@rm -rf $(RESET_ARCS_DIR); mkdir -p $(RESET_ARCS_DIR)
	$(foreach name,$(RELEASED_NAMES),$(call reset_arcs_release,$(name)))
	@$(MAKE) --no-print-directory reset-arcs-selftest RESET_ARCS_OUT=$(RESET_ARCS_DIR)/rdp $(call reset_arcs_spefs,rdp) \
	    || echo "selftest" >> $(RESET_ARCS_DIR)/missed.txt
	@if [ -s $(RESET_ARCS_DIR)/missed.txt ]; then \
	    echo "reset-arcs-released: FAIL on $$(tr '\n' ' ' < $(RESET_ARCS_DIR)/missed.txt)"; exit 1; fi
	@echo "reset-arcs-released: setup and hold met at both corners on every release"
