# ----------------------------------------------------------------------------
# flow.mk : layout stages from netlist to detailed placement
# ----------------------------------------------------------------------------

# The router's command line comes from tools/layout.mk. OpenROAD takes the
# same stage scripts but cannot read the router's databases, so a change of
# tool reruns every stage. OpenROAD itself draws the pictures and runs the
# floorplan check from the DEFs.
PNR          ?= openroad -no_init -no_splash -threads 6 -exit
OPENROAD     ?= openroad -no_init -no_splash -exit
FLOW_THREADS ?= 6
FLOW_OUT     ?= build/flow
FLOW_NETLIST ?= build/synth/rdp.v
FLOW_SDC     ?= constraints/rdp_func.sdc
PDK_ROOT     ?= /opt/pdk
PDK_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Layer settings
FLOW_SIGNAL_LAYERS ?= Metal2-Metal5
FLOW_CLOCK_LAYERS  ?= Metal2-Metal5

export FLOW_OUT FLOW_THREADS FLOW_NETLIST FLOW_SDC PDK_REF FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS
export FLOW_SOUTH_PINS := flow/south_pins.txt
export QT_QPA_PLATFORM := offscreen
export OMP_NUM_THREADS := $(FLOW_THREADS)

FLOW_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
FLOW_VIEWS := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach cell,$(FLOW_SRAMS),$(PDK_REF)/sg13g2_sram/lef/$(cell).lef \
                  $(PDK_REF)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

FLOW_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the sum of its inputs changes, not their dates. The
# stamp keeps its date while the sum holds.
stamp_inputs_1_floorplan    := flow/1_floorplan.tcl flow/common.tcl flow/floorplan_plan.tcl \
                               $(FLOW_SOUTH_PINS) $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_VIEWS)
stamp_inputs_2_power        := flow/2_power.tcl flow/common.tcl $(FLOW_OUT)/1_floorplan.odb
stamp_inputs_3_scan_swap    := flow/3_scan_swap.tcl flow/common.tcl $(FLOW_OUT)/2_power.odb
stamp_inputs_4_global_place := flow/4_global_place.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_OUT)/3_scan_swap.odb
stamp_inputs_5_scan_stitch  := flow/5_scan_stitch.tcl flow/common.tcl $(FLOW_OUT)/4_global_place.odb
stamp_inputs_6_detail_place := flow/6_detail_place.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_OUT)/5_scan_stitch.odb

$(FLOW_OUT)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(stamp_inputs_$*) > $@.new 2>/dev/null || { echo "flow: missing input of $*"; rm -f $@.new; exit 1; }
	@echo "PNR=$(PNR) FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$(FLOW_CLOCK_LAYERS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_OUT)/stamps/$(stage).sum: $(stamp_inputs_$(stage))))

.PRECIOUS: $(FLOW_OUT)/stamps/%.sum
FORCE:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(FLOW_OUT)/%.odb: $(FLOW_OUT)/stamps/%.sum
	@mkdir -p $(FLOW_OUT)/logs
	$(PNR) -log $(FLOW_OUT)/logs/$*.log flow/$*.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/$*.log; rm -f $@; exit 1; }
	@grep -h "FLOW-" $(FLOW_OUT)/logs/$*.log || true

# Each stage writes its DEF beside its database.
$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb
	@test -f $@

$(FLOW_OUT)/2_power.odb:        $(FLOW_OUT)/1_floorplan.odb
$(FLOW_OUT)/3_scan_swap.odb:    $(FLOW_OUT)/2_power.odb
$(FLOW_OUT)/4_global_place.odb: $(FLOW_OUT)/3_scan_swap.odb
$(FLOW_OUT)/5_scan_stitch.odb:  $(FLOW_OUT)/4_global_place.odb
$(FLOW_OUT)/6_detail_place.odb: $(FLOW_OUT)/5_scan_stitch.odb

# Pictures from the DEF, in OpenROAD, since the router draws none
$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.odb flow/save_image.tcl
	FLOW_DEF=$(FLOW_OUT)/$*.def FLOW_IMAGE=$@ FLOW_IMAGE_GRID=$(if $(findstring power,$*),1,0) \
	    $(OPENROAD) flow/save_image.tcl > $(FLOW_OUT)/logs/$*.image.log 2>&1

.PHONY: flow-floorplan flow-power flow-scan-swap flow-global-place flow-scan-stitch flow-place flow-images
.PHONY: south-pins flow-clean
flow-floorplan:    $(FLOW_OUT)/1_floorplan.odb
flow-power:        $(FLOW_OUT)/2_power.odb
flow-scan-swap:    $(FLOW_OUT)/3_scan_swap.odb
flow-global-place: $(FLOW_OUT)/4_global_place.odb
flow-scan-stitch:  $(FLOW_OUT)/5_scan_stitch.odb
flow-place:        $(FLOW_OUT)/6_detail_place.odb
flow-images:       $(FLOW_OUT)/1_floorplan.png $(FLOW_OUT)/2_power.png $(FLOW_OUT)/4_global_place.png $(FLOW_OUT)/6_detail_place.png

south-pins:
	tclsh flow/make_south_pins.tcl

flow-clean:
	rm -rf $(foreach stage,$(FLOW_STAGES),$(FLOW_OUT)/$(stage).*) $(FLOW_OUT)/stamps $(FLOW_OUT)/logs \
	    $(FLOW_OUT)/reports $(FLOW_OUT)/selftest $(FLOW_OUT)/scan_chains.txt

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

CHECK_DEF    ?= $(FLOW_OUT)/6_detail_place.def
CHECK_FAULTS := swap_pins:south_order flip_macro:macros cell_in_halo:keep_outs bypass_latch:scan_chains

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(FLOW_OUT)/reports
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_OUT)/reports/check_floorplan.rpt 2>&1 \
	    || { sed -n '/^check /,$$p' $(FLOW_OUT)/reports/check_floorplan.rpt; exit 1; }
	@sed -n '/^check /,$$p' $(FLOW_OUT)/reports/check_floorplan.rpt

# Each known fault must fail the check, on the item that it breaks, and
# that item must pass on the good DEF.
check-floorplan-selftest: $(CHECK_DEF)
	@mkdir -p $(FLOW_OUT)/selftest
	@CHECK_DEF=$(CHECK_DEF) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_OUT)/selftest/good.check.log 2>&1 || true
	@for entry in $(CHECK_FAULTS); do \
	    fault=$${entry%%:*}; item=$${entry##*:}; \
	    grep -q "^$$item  *pass " $(FLOW_OUT)/selftest/good.check.log \
	        || { echo "selftest: $$item does not pass on $(CHECK_DEF)"; exit 1; }; \
	    CHECK_DEF=$(CHECK_DEF) BAD_DEF=$(FLOW_OUT)/selftest/$$fault.def FAULT=$$fault \
	        $(OPENROAD) flow/make_bad_floorplan.tcl > $(FLOW_OUT)/selftest/$$fault.make.log 2>&1 \
	        || { echo "selftest: could not make $$fault"; exit 1; }; \
	    if CHECK_DEF=$(FLOW_OUT)/selftest/$$fault.def $(OPENROAD) flow/check_floorplan.tcl \
	        > $(FLOW_OUT)/selftest/$$fault.check.log 2>&1; then \
	        echo "selftest: $$fault passed the check"; exit 1; \
	    fi; \
	    grep "^$$item  *FAIL " $(FLOW_OUT)/selftest/$$fault.check.log \
	        || { echo "selftest: $$fault did not fail $$item"; exit 1; }; \
	done
	@echo "selftest: every fault fails the check"
