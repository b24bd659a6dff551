# ============================================================================
# checks.mk : scan, four-state and target checks beside sign-off
# ============================================================================

CHECKS_OUT := $(BUILD)/checks

# Inputs
SCAN_NETLIST       ?= build/flow/final.v
SCAN_CHAINS        ?= build/flow/scan_chains.txt
XSTATE_NETLIST     ?= build/synth/rdp.v
TARGETS_DEF        ?= build/flow/final.def
TARGETS_PLACED_DEF ?= build/flow/6_detail_place.def
TARGETS_SDC        ?= constraints/rdp_func.sdc
TARGETS_SOUTH_PINS ?= flow/south_pins.txt
TARGETS_SPEF_slow  ?= build/flow/final_slow.spef
TARGETS_SPEF_fast  ?= build/flow/final_fast.spef
RTL_FROZEN         ?= yes
TARGETS_UTILIZATION ?=
TARGETS_ASPECT      ?=

PYTHON          ?= python3
CHECKS_OPENROAD ?= openroad -no_init -no_splash -exit
CHECKS_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/ihp-sg13g2)
CHECKS_LIBERTY  ?= $(or $(LIBERTY_DIR),build/liberty)
CHECKS_TIMEOUT  ?= 900

# Cell and SRAM models of flow/libraries.mk
CHECKS_MODELS := $(SIM_CELL_MODELS)

SCAN_BENCH   := tb/scan/rdp_scan_tb.sv
XSTATE_BENCH := tb/xstate/rdp_xstate_tb.sv

# Checkers that a derivative binds into the four-state run beside the bench,
# and the run's arguments for them
XSTATE_EXTRA    ?=
XSTATE_PLUSARGS ?=

# Fails with the names of the inputs that are missing.
# $(call checks_need,TARGET,FILES)
define checks_need
	@missing=""; for file in $(2); do [ -r "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): FAIL, cannot read$$missing"; exit 1; fi
endef

# A run passes on exit 0 with its own pass line and no failure line.
# $(call checks_verdict,TARGET,LOG,PASS_LINE,FAIL_WORDS)
define checks_verdict
	if [ "$$status" -eq 0 ] && grep -q '^$(3)' $(2) && ! grep -q '$(4)' $(2); then \
	    echo "$(1): $(3) ($(2))"; \
	else \
	    echo "$(1): FAIL, exit $$status ($(2))"; grep -m 12 '$(4)\|rror\| [1-9][0-9]* wrong' $(2) || tail -n 12 $(2); exit 1; \
	fi
endef

.PHONY: check-own check-scan-shift check-four-state check-four-state-rtl check-four-state-netlist check-targets
.PHONY: check-own-selftest check-scan-shift-selftest check-four-state-selftest check-targets-selftest

check-own: check-scan-shift check-four-state check-targets

# ============================================================================
# Scan shift
# ============================================================================

check-scan-shift:
	$(call checks_need,$@,$(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(CHECKS_MODELS))
	@mkdir -p $(CHECKS_OUT)/scan
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(CHECKS_OUT)/scan/files.f
	@lengths=$$($(PYTHON) scripts/scan_chain_lengths.py $(SCAN_CHAINS) 2> $(CHECKS_OUT)/scan/chains.txt) \
	    || { cat $(CHECKS_OUT)/scan/chains.txt; echo "$@: FAIL, chain listing $(SCAN_CHAINS)"; exit 1; }; \
	echo "$@: $(SCAN_NETLIST), lengths from $(SCAN_CHAINS): $$lengths"; \
	status=0; $(call check_simulate,$(CHECKS_OUT)/scan/files.f,rdp_scan_tb,$(CHECK_NETLIST_OPTIONS) $$lengths,$(CHECKS_OUT)/scan/shift.log) || status=$$?; \
	$(call checks_verdict,$@,$(CHECKS_OUT)/scan/shift.log,SCAN SHIFT PASS,SCAN SHIFT FAIL)

# ============================================================================
# Four-state reset
# ============================================================================

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(call checks_need,$@,$(RTL_LIST) $(RTL_FILES) $(XSTATE_EXTRA) $(XSTATE_BENCH) $(CHECKS_MODELS))
	@mkdir -p $(CHECKS_OUT)/xstate
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS_MODELS) $(RTL_FILES) $(XSTATE_EXTRA) $(XSTATE_BENCH) > $(CHECKS_OUT)/xstate/rtl.f
	@status=0; $(call check_simulate,$(CHECKS_OUT)/xstate/rtl.f,rdp_xstate_tb,$(XSTATE_PLUSARGS),$(CHECKS_OUT)/xstate/rtl.log) || status=$$?; \
	$(call checks_verdict,$@,$(CHECKS_OUT)/xstate/rtl.log,XSTATE PASS,XSTATE FAIL)

check-four-state-netlist:
	$(call checks_need,$@,$(XSTATE_NETLIST) $(XSTATE_EXTRA) $(XSTATE_BENCH) $(CHECKS_MODELS))
	@mkdir -p $(CHECKS_OUT)/xstate
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS_MODELS) $(XSTATE_NETLIST) $(XSTATE_EXTRA) $(XSTATE_BENCH) > $(CHECKS_OUT)/xstate/netlist.f
	@status=0; $(call check_simulate,$(CHECKS_OUT)/xstate/netlist.f,rdp_xstate_tb,$(CHECK_NETLIST_OPTIONS) $(XSTATE_PLUSARGS),$(CHECKS_OUT)/xstate/netlist.log) || status=$$?; \
	$(call checks_verdict,$@,$(CHECKS_OUT)/xstate/netlist.log,XSTATE PASS,XSTATE FAIL)

# ============================================================================
# Layout and clock targets
# ============================================================================

# A derivative with other macros names them all in CHECKS_SRAMS.
CHECKS_SRAMS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export CHECK_SRAMS := $(CHECKS_SRAMS)
CHECKS_SRAM_COUNT ?= 8
export CHECK_SRAM_COUNT := $(CHECKS_SRAM_COUNT)

TARGETS_LIBERTY := $(foreach cell,$(CHECKS_SRAMS), \
                       $(CHECKS_LIBERTY)/$(cell)_slow_1p08V_125C.lib $(CHECKS_LIBERTY)/$(cell)_fast_1p32V_m55C.lib)

# Runs one part into its report and prints the report's tables. A part
# that fails without a message of its own shows the end of its report.
# $(call targets_part,REPORT,FIRST_LINE,ENVIRONMENT,SCRIPT)
define targets_part
	if env $(3) timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) $(4) > $(1) 2>&1; then \
	    sed -n '/^$(2) /,$$p' $(1) | grep -v '^\[' || true; \
	else \
	    failed="$$failed $(notdir $(basename $(1)))"; sed -n '/^$(2) /,$$p' $(1) | grep -v '^\[\|TARGETS FAIL' || true; \
	    grep -h 'TARGETS FAIL\|^Error' $(1) || tail -n 5 $(1); \
	fi
endef

# Every part runs, and the target fails at the end if any part failed.
check-targets: $(TARGETS_LIBERTY)
	$(call checks_need,$@,$(TARGETS_DEF) $(TARGETS_PLACED_DEF) $(TARGETS_SDC) $(TARGETS_SOUTH_PINS) $(TARGETS_LIBERTY) $(TARGETS_SPEF_slow) $(TARGETS_SPEF_fast))
	@mkdir -p $(CHECKS_OUT)/targets
	@failed=""; \
	$(call targets_part,$(CHECKS_OUT)/targets/layout.rpt,target, \
	    CHECK_DEF=$(TARGETS_DEF) CHECK_PLACED_DEF=$(TARGETS_PLACED_DEF) CHECK_RTL_FROZEN=$(RTL_FROZEN) CHECK_UTILIZATION=$(TARGETS_UTILIZATION) CHECK_ASPECT="$(TARGETS_ASPECT)" \
	    CHECK_SOUTH_PINS=$(TARGETS_SOUTH_PINS) PLATFORM_DIR=$(CHECKS_PLATFORM),scripts/check_layout_targets.tcl); \
	$(call targets_part,$(CHECKS_OUT)/targets/clocks_slow.rpt,corner, \
	    CHECK_CORNER=slow CHECK_DEF=$(TARGETS_DEF) CHECK_SDC=$(TARGETS_SDC) CHECK_SPEF=$(TARGETS_SPEF_slow) \
	    CHECK_LIBERTY_DIR=$(CHECKS_LIBERTY) PLATFORM_DIR=$(CHECKS_PLATFORM),scripts/check_clock_targets.tcl); \
	$(call targets_part,$(CHECKS_OUT)/targets/clocks_fast.rpt,corner, \
	    CHECK_CORNER=fast CHECK_DEF=$(TARGETS_DEF) CHECK_SDC=$(TARGETS_SDC) CHECK_SPEF=$(TARGETS_SPEF_fast) \
	    CHECK_LIBERTY_DIR=$(CHECKS_LIBERTY) PLATFORM_DIR=$(CHECKS_PLATFORM),scripts/check_clock_targets.tcl); \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed ($(CHECKS_OUT)/targets)"; exit 1; fi; \
	echo "$@: PASS on $(TARGETS_DEF)"

# ============================================================================
# Selftests
# ============================================================================

# Each known fault must fail its check with the check's own message.
check-own-selftest: check-scan-shift-selftest check-four-state-selftest check-targets-selftest

# The first lockup latch of the listing is entered as a flip-flop, which
# lengthens its chain by one.
check-scan-shift-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@awk 'done == 0 && $$3 == "latch" { $$3 = "flop"; done = 1 } { print }' $(SCAN_CHAINS) > $(CHECKS_OUT)/selftest/scan_chains_latch_as_flop.txt
	@cmp -s $(SCAN_CHAINS) $(CHECKS_OUT)/selftest/scan_chains_latch_as_flop.txt \
	    && { echo "$@: no lockup latch in $(SCAN_CHAINS) to miscount"; exit 1; } || true
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift SCAN_CHAINS=$(CHECKS_OUT)/selftest/scan_chains_latch_as_flop.txt \
	    CHECKS_OUT=$(CHECKS_OUT)/selftest > $(CHECKS_OUT)/selftest/scan_shift.log 2>&1; then \
	    echo "$@: FAIL, a latch counted as a flip-flop passed"; exit 1; fi
	@grep -q 'SCAN SHIFT FAIL' $(CHECKS_OUT)/selftest/scan/shift.log || { echo "$@: FAIL, no SCAN SHIFT FAIL"; exit 1; }
	@grep -h '^chain .* [1-9][0-9]* wrong\|SCAN SHIFT FAIL' $(CHECKS_OUT)/selftest/scan/shift.log
	@echo "$@: the miscounted latch fails the check"

# The flip-flop behind s_axil_rvalid loses its reset, so the output stays
# unknown after reset.
check-four-state-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	$(PYTHON) scripts/cut_output_reset.py $(XSTATE_NETLIST) s_axil_rvalid $(CHECKS_OUT)/selftest/rvalid_unreset.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state-netlist XSTATE_NETLIST=$(CHECKS_OUT)/selftest/rvalid_unreset.v \
	    CHECKS_OUT=$(CHECKS_OUT)/selftest > $(CHECKS_OUT)/selftest/four_state.log 2>&1; then \
	    echo "$@: FAIL, an unreset s_axil_rvalid passed"; exit 1; fi
	@grep -q 'XSTATE FAIL' $(CHECKS_OUT)/selftest/xstate/netlist.log || { echo "$@: FAIL, no XSTATE FAIL"; exit 1; }
	@grep -h 's_axil_rvalid is\|XSTATE FAIL' $(CHECKS_OUT)/selftest/xstate/netlist.log | head -n 3
	@echo "$@: the unreset output fails the check"

# The placed DEF stands in for the final one, so the clock figures must
# refuse it, and two south pins are swapped in a copy of it.
check-targets-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@CHECK_DEF=$(TARGETS_PLACED_DEF) BAD_DEF=$(CHECKS_OUT)/selftest/swap_pins.def FAULT=swap_pins PLATFORM_DIR=$(CHECKS_PLATFORM) \
	    FLOW_SRAMS="$(CHECKS_SRAMS)" $(CHECKS_OPENROAD) flow/make_bad_floorplan.tcl > $(CHECKS_OUT)/selftest/swap_pins.make.log 2>&1 \
	    || { echo "$@: could not make swap_pins.def"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets TARGETS_DEF=$(CHECKS_OUT)/selftest/swap_pins.def TARGETS_SPEF_slow= TARGETS_SPEF_fast= \
	    CHECKS_OUT=$(CHECKS_OUT)/selftest > $(CHECKS_OUT)/selftest/targets.log 2>&1; then \
	    echo "$@: FAIL, a pre-tree DEF with swapped pins passed"; exit 1; fi
	@grep -q '^south_order  *FAIL' $(CHECKS_OUT)/selftest/targets/layout.rpt || { echo "$@: FAIL, south_order not failed"; exit 1; }
	@for corner in slow fast; do \
	    grep -q 'has no clock tree' $(CHECKS_OUT)/selftest/targets/clocks_$$corner.rpt \
	        || { echo "$@: FAIL, the $$corner clock figures did not refuse the DEF"; exit 1; }; \
	done
	@grep -h '^south_order\|TARGETS FAIL' $(CHECKS_OUT)/selftest/targets/layout.rpt $(CHECKS_OUT)/selftest/targets/clocks_*.rpt
	@echo "$@: swapped pins and a missing tree fail the check"

# The placed DEF loses the top tenth of its rows, which moves utilization
# out of its band, for a layout whose figure is its own.
.PHONY: check-targets-utilization-selftest
check-targets-utilization-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	@CHECK_DEF=$(TARGETS_PLACED_DEF) BAD_DEF=$(CHECKS_OUT)/selftest/shrink_core.def FAULT=shrink_core PLATFORM_DIR=$(CHECKS_PLATFORM) \
	    FLOW_SRAMS="$(CHECKS_SRAMS)" $(CHECKS_OPENROAD) flow/make_bad_floorplan.tcl > $(CHECKS_OUT)/selftest/shrink_core.make.log 2>&1 \
	    || { echo "$@: could not make shrink_core.def"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets TARGETS_PLACED_DEF=$(CHECKS_OUT)/selftest/shrink_core.def \
	    CHECKS_OUT=$(CHECKS_OUT)/selftest/utilization > $(CHECKS_OUT)/selftest/utilization.log 2>&1; then \
	    echo "$@: FAIL, a core a tenth smaller passed"; exit 1; fi
	@grep -q '^utilization  *FAIL' $(CHECKS_OUT)/selftest/utilization/targets/layout.rpt || { echo "$@: FAIL, utilization not failed"; exit 1; }
	@grep -h '^utilization' $(CHECKS_OUT)/selftest/utilization/targets/layout.rpt
	@echo "$@: a layout outside the utilization band fails the check"

# ============================================================================
# Unit placement
# ============================================================================

UNIT_PLACEMENT_DEF  ?= build/flow/6_detail_place.def
UNIT_PLACEMENT_LEFS := $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
                       $(foreach cell,$(CHECKS_SRAMS),$(CHECKS_PLATFORM)/lef/$(cell).lef)

.PHONY: unit-placement

# Fails on a DEF that cannot be read and on a unit without cells.
unit-placement:
	$(call checks_need,$@,$(UNIT_PLACEMENT_DEF) $(UNIT_PLACEMENT_LEFS))
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/report_unit_placement.py $(addprefix --lef ,$(UNIT_PLACEMENT_LEFS)) \
	    --tsv $(CHECKS_OUT)/unit_placement.tsv $(UNIT_PLACEMENT_DEF) > $(CHECKS_OUT)/unit_placement.rpt \
	    || { echo "$@: FAIL on $(UNIT_PLACEMENT_DEF)"; exit 1; }
	@$(PYTHON) scripts/draw_unit_placement.py $(addprefix --lef ,$(UNIT_PLACEMENT_LEFS)) \
	    $(UNIT_PLACEMENT_DEF) $(CHECKS_OUT)/unit_placement.png \
	    || { echo "$@: FAIL, no picture of $(UNIT_PLACEMENT_DEF)"; exit 1; }
	@sed -n '/^unit /,/^$$/p' $(CHECKS_OUT)/unit_placement.rpt
	@echo "$@: $(CHECKS_OUT)/unit_placement.rpt and $(CHECKS_OUT)/unit_placement.png from $(UNIT_PLACEMENT_DEF)"

# ============================================================================
# Hand-off views read back
# ============================================================================

VIEWS_DIR        ?= build/views
READ_BACK_FLAGS  ?=
READ_BACK_OUT    := $(CHECKS_OUT)/read_back
READ_BACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
READ_BACK_VIEWS  := rdp.gds rdp.lef rdp.v rdp_pg.v rdp_slow.lib rdp_fast.lib \
                    rdp_slow.spef rdp_fast.spef rdp_func.sdc rdp_shift.sdc

.PHONY: read-back-views read-back-views-selftest

# Reads each view once as the top would and records what it read. The
# target stays out of check-own, because the views are made from the
# routed layout and the record is kept with the run.
read-back-views:
	$(call checks_need,$@,$(addprefix $(VIEWS_DIR)/,$(READ_BACK_VIEWS)))
	@mkdir -p $(READ_BACK_OUT)
	@status=0; $(READ_BACK_PYTHON) scripts/read_back_views.py $(VIEWS_DIR) --report $(READ_BACK_OUT)/read_back.rpt \
	    --platform $(CHECKS_PLATFORM) --jobs $(THREADS) --timeout $(CHECKS_TIMEOUT) $(READ_BACK_FLAGS) \
	    > $(READ_BACK_OUT)/read_back.log 2>&1 || status=$$?; \
	if [ "$$status" -ne 0 ]; then \
	    grep -h '  FAIL  \|^READ BACK' $(READ_BACK_OUT)/read_back.rpt 2>/dev/null || tail -n 12 $(READ_BACK_OUT)/read_back.log; \
	    echo "$@: FAIL, exit $$status ($(READ_BACK_OUT)/read_back.rpt)"; exit 1; \
	fi; \
	tail -n 1 $(READ_BACK_OUT)/read_back.rpt

# A copy of the LEF has one south pin moved 25 um east, past its two
# neighbours, beside the other views as they are.
READ_BACK_MOVED_PIN := s_axis_tdata[40]

read-back-views-selftest:
	$(call checks_need,$@,$(addprefix $(VIEWS_DIR)/,$(READ_BACK_VIEWS)))
	@rm -rf $(READ_BACK_OUT)/selftest && mkdir -p $(READ_BACK_OUT)/selftest/views
	@for view in $(READ_BACK_VIEWS); do ln -s $$(realpath $(VIEWS_DIR)/$$view) $(READ_BACK_OUT)/selftest/views/$$view; done
	@rm $(READ_BACK_OUT)/selftest/views/rdp.lef
	@awk -v pin='$(READ_BACK_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" { $$2 += 25; $$4 += 25 } $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	    $(VIEWS_DIR)/rdp.lef > $(READ_BACK_OUT)/selftest/views/rdp.lef
	@cmp -s $(VIEWS_DIR)/rdp.lef $(READ_BACK_OUT)/selftest/views/rdp.lef \
	    && { echo "$@: no pin $(READ_BACK_MOVED_PIN) to move in $(VIEWS_DIR)/rdp.lef"; exit 1; } || true
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) read-back-views VIEWS_DIR=$(READ_BACK_OUT)/selftest/views \
	    CHECKS_OUT=$(READ_BACK_OUT)/selftest > $(READ_BACK_OUT)/selftest/read_back.log 2>&1; then \
	    echo "$@: FAIL, a moved south pin passed"; exit 1; fi
	@grep -q '^lef  *south_order  *FAIL' $(READ_BACK_OUT)/selftest/read_back/read_back.rpt \
	    || { echo "$@: FAIL, south_order not failed"; exit 1; }
	@grep -h '  FAIL  \|^READ BACK' $(READ_BACK_OUT)/selftest/read_back/read_back.rpt
	@echo "$@: the moved pin fails the read-back"

# ============================================================================
# Slot of an earlier release
# ============================================================================

# The grade's abstract must fill release 1.1's slot: the same size, pins,
# directions, uses and pin shapes, supply pins included.
SLOT_LEF       ?= build/eco/detect/views/rdp.lef
SLOT_BLOCK_LEF ?= build/grade160/views/rdp.lef
SLOT_MOVED_PIN ?= s_axil_araddr[4]
SLOT_FLAGS     ?=

.PHONY: check-slot check-slot-selftest
check-slot:
	$(call checks_need,$@,$(SLOT_LEF) $(SLOT_BLOCK_LEF))
	@$(PYTHON) scripts/compare_lef_slot.py $(SLOT_FLAGS) $(SLOT_LEF) $(SLOT_BLOCK_LEF) || { echo "$@: FAIL"; exit 1; }

# A copy with one register-port pin moved 2 um north must fail.
check-slot-selftest:
	$(call checks_need,$@,$(SLOT_LEF) $(SLOT_BLOCK_LEF))
	@mkdir -p $(CHECKS_OUT)/slot
	@awk -v pin='$(SLOT_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" { $$3 += 2; $$5 += 2 } $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	    $(SLOT_BLOCK_LEF) > $(CHECKS_OUT)/slot/moved.lef
	@if $(PYTHON) scripts/compare_lef_slot.py $(SLOT_FLAGS) $(SLOT_LEF) $(CHECKS_OUT)/slot/moved.lef > $(CHECKS_OUT)/slot/moved.log 2>&1; then \
	    echo "$@: FAIL, a moved pin passed"; exit 1; fi
	@grep -m 1 -F "$(SLOT_MOVED_PIN)" $(CHECKS_OUT)/slot/moved.log
	@echo "$@: a pin moved 2 um fails the check"
