# ----------------------------------------------------------------------------
# flow.mk : layout stages from netlist to GDS and hand-off views
# ----------------------------------------------------------------------------

# The router's command line comes from tools/layout.mk. OpenROAD takes the
# same stage scripts but cannot read the router's databases, so a change of
# tool reruns every stage. OpenROAD itself draws the pictures and runs the
# floorplan check from the DEFs.
PNR            ?= openroad -no_init -no_splash -threads 6 -exit
OPENROAD       ?= openroad -no_init -no_splash -exit
FLOW_THREADS   ?= 6
FLOW_OUT       ?= build/flow
FLOW_NETLIST   ?= build/synth/rdp.v
FLOW_SDC       ?= constraints/rdp_func.sdc
FLOW_SHIFT_SDC ?= constraints/rdp_shift.sdc

# Layer settings
FLOW_SIGNAL_LAYERS ?= Metal2-Metal5
FLOW_CLOCK_LAYERS  ?= Metal2-Metal5

# Spare cells, set by the spare-cell base alone
FLOW_SPARE_TCL ?=
FLOW_KEEP_TIES ?=

# Outline, plan, placement density and spare groups, set by the compact
# derivative alone
FLOW_DIE_SIZE       ?=
FLOW_PLAN_TCL       ?=
FLOW_PLACE_DENSITY  ?=
FLOW_SPARE_SETTINGS ?=
FLOW_SPARE_PLAN     ?=

export FLOW_OUT FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS
export FLOW_SPARE_TCL FLOW_KEEP_TIES
export FLOW_DIE_SIZE FLOW_PLAN_TCL FLOW_PLACE_DENSITY FLOW_SPARE_SETTINGS FLOW_SPARE_PLAN
export FLOW_SOUTH_PINS := flow/south_pins.txt
export QT_QPA_PLATFORM := offscreen
export OMP_NUM_THREADS := $(FLOW_THREADS)

# Libraries
# The layout reads the views of flow/libraries.mk, which sign-off reads
# too. The kit's own technology LEF names its via rules differently, so a
# DEF written from it does not load there.
# A derivative with other macros names them all in FLOW_SRAMS.
FLOW_SRAMS ?= $(LIB_SRAMS)
FLOW_VIEWS := $(LEF_ALL) $(LIB_SLOW) $(LIB_FAST)
ifneq ($(strip $(FLOW_SRAMS)),$(strip $(LIB_SRAMS)))
FLOW_VIEWS := $(LEF_TECH) $(LEF_CELLS) $(LIB_CELLS_SLOW) $(LIB_CELLS_FAST) \
              $(foreach cell,$(FLOW_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef \
                  $(LIBERTY_DIR)/$(cell)_slow_1p08V_125C.lib $(LIBERTY_DIR)/$(cell)_fast_1p32V_m55C.lib)
endif
export FLOW_SRAMS

FLOW_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
               7_clock_tree 8_cts_repair 9_global_route 10_detail_route 11_final

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the sum of its inputs changes, not their dates. The
# stamp keeps its date while the sum holds.
stamp_inputs_1_floorplan     := flow/1_floorplan.tcl flow/common.tcl flow/floorplan_plan.tcl \
                                $(FLOW_SOUTH_PINS) $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_VIEWS) $(FLOW_PLAN_TCL)
stamp_inputs_2_power         := flow/2_power.tcl flow/common.tcl $(FLOW_OUT)/1_floorplan.odb
stamp_inputs_3_scan_swap     := flow/3_scan_swap.tcl flow/common.tcl $(FLOW_OUT)/2_power.odb
stamp_inputs_4_global_place  := flow/4_global_place.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_OUT)/3_scan_swap.odb \
                                $(if $(FLOW_SPARE_TCL),$(FLOW_SPARE_TCL) flow/floorplan_plan.tcl) \
                                $(FLOW_PLAN_TCL) $(FLOW_SPARE_SETTINGS) $(FLOW_SPARE_PLAN)
stamp_inputs_5_scan_stitch   := flow/5_scan_stitch.tcl flow/common.tcl $(FLOW_OUT)/4_global_place.odb
stamp_inputs_6_detail_place  := flow/6_detail_place.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_OUT)/5_scan_stitch.odb
stamp_inputs_7_clock_tree    := flow/7_clock_tree.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_OUT)/6_detail_place.odb
stamp_inputs_8_cts_repair    := flow/8_cts_repair.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                                $(FLOW_OUT)/7_clock_tree.odb
stamp_inputs_9_global_route  := flow/9_global_route.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                                $(FLOW_OUT)/8_cts_repair.odb
stamp_inputs_10_detail_route := flow/10_detail_route.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                                $(FLOW_OUT)/9_global_route.odb
stamp_inputs_11_final        := flow/11_final.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                                $(FLOW_OUT)/10_detail_route.odb

$(FLOW_OUT)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(stamp_inputs_$*) > $@.new 2>/dev/null || { echo "flow: missing input of $*"; rm -f $@.new; exit 1; }
	@echo "PNR=$(PNR) FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$(FLOW_CLOCK_LAYERS)$(if $(FLOW_KEEP_TIES), FLOW_KEEP_TIES=$(FLOW_KEEP_TIES))$(if $(FLOW_DIE_SIZE), FLOW_DIE_SIZE=$(FLOW_DIE_SIZE))$(if $(FLOW_PLACE_DENSITY), FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY))$(if $(FLOW_RESET_CROSSING), FLOW_RESET_CROSSING=$(FLOW_RESET_CROSSING))$(if $(FLOW_M5_OFFSET_ROWS), FLOW_M5_OFFSET_ROWS=$(FLOW_M5_OFFSET_ROWS))$(if $(FLOW_CTS_BUFFERS), FLOW_CTS_BUFFERS=$(FLOW_CTS_BUFFERS))" >> $@.new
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
$(FLOW_OUT)/7_clock_tree.odb:   $(FLOW_OUT)/6_detail_place.odb
$(FLOW_OUT)/8_cts_repair.odb:   $(FLOW_OUT)/7_clock_tree.odb
$(FLOW_OUT)/9_global_route.odb: $(FLOW_OUT)/8_cts_repair.odb
$(FLOW_OUT)/10_detail_route.odb: $(FLOW_OUT)/9_global_route.odb

# Detailed routing takes most of the run and is given the most threads.
$(FLOW_OUT)/10_detail_route.odb: FLOW_THREADS = 8

# The last stage writes the final database, DEF, netlist and extraction.
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/stamps/11_final.sum $(FLOW_OUT)/10_detail_route.odb
	@mkdir -p $(FLOW_OUT)/logs
	$(PNR) -log $(FLOW_OUT)/logs/11_final.log flow/11_final.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/11_final.log; rm -f $@; exit 1; }
	@grep -h "FLOW-\|11_final slack" $(FLOW_OUT)/logs/11_final.log || true

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final_slow.spef $(FLOW_OUT)/final_fast.spef: $(FLOW_OUT)/final.odb
	@test -f $@

# Pictures from the DEF, in OpenROAD, since the router draws none
$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.odb flow/save_image.tcl
	FLOW_DEF=$(FLOW_OUT)/$*.def FLOW_IMAGE=$@ FLOW_IMAGE_GRID=$(if $(findstring power,$*),1,0) \
	    $(OPENROAD) flow/save_image.tcl > $(FLOW_OUT)/logs/$*.image.log 2>&1

# Clock reports, one corner a session
$(FLOW_OUT)/reports/7_clock_tree.clocks_%.rpt: $(FLOW_OUT)/7_clock_tree.odb flow/report_clocks.tcl
	FLOW_STAGE=7_clock_tree FLOW_CORNER=$* \
	    $(PNR) -log $(FLOW_OUT)/logs/7_clock_tree.clocks_$*.log flow/report_clocks.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/7_clock_tree.clocks_$*.log; exit 1; }

$(FLOW_OUT)/reports/final.clocks_%.rpt: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final_%.spef flow/report_clocks.tcl
	FLOW_STAGE=final FLOW_CORNER=$* FLOW_SPEF=$(FLOW_OUT)/final_$*.spef \
	    $(PNR) -log $(FLOW_OUT)/logs/final.clocks_$*.log flow/report_clocks.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/final.clocks_$*.log; exit 1; }

FLOW_CLOCK_REPORTS := $(foreach stage,7_clock_tree final,$(foreach corner,slow fast,$(FLOW_OUT)/reports/$(stage).clocks_$(corner).rpt))

# Gates, buffers and routed wire below each clock root. It never rebuilds
# the layout.
.PHONY: clock-tree-report
clock-tree-report: flow/report_clock_tree.tcl
	@test -r $(FLOW_OUT)/final.odb || { echo "clock-tree-report: no layout $(FLOW_OUT)/final.odb"; exit 1; }
	$(PNR) -log $(FLOW_OUT)/logs/final.clock_tree.log flow/report_clock_tree.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/final.clock_tree.log; exit 1; }
	@grep -h "^clock tree: " $(FLOW_OUT)/logs/final.clock_tree.log

# Lag loop and SRAM read paths, printed in full at the slow corner. They read
# sign-off's extraction where a sign-off run has left one, else the flow's.
CRITICAL_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/rdp/parasitics/slow_1p08V_125C.spef) $(FLOW_OUT)/final_slow.spef)
CRITICAL_OUT  ?= $(BUILD)/checks/critical

.PHONY: critical-paths
critical-paths: flow/report_critical.tcl
	@test -r $(FLOW_OUT)/final.odb || { echo "critical-paths: no layout $(FLOW_OUT)/final.odb"; exit 1; }
	@test -r $(CRITICAL_SPEF) || { echo "critical-paths: no extraction $(CRITICAL_SPEF)"; exit 1; }
	@mkdir -p $(dir $(CRITICAL_OUT))
	CRITICAL_SPEF=$(CRITICAL_SPEF) CRITICAL_OUT=$(CRITICAL_OUT) \
	    $(PNR) -log $(CRITICAL_OUT).log flow/report_critical.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CRITICAL_OUT).log; exit 1; }
	@grep -h "^critical " $(CRITICAL_OUT).log

# Worst setup path of each interface, and of the ECO's new logic where the
# layout has it, at the slow corner with the extraction given
PORT_PATHS_SPEF ?= $(CRITICAL_SPEF)
PORT_PATHS_OUT  ?= $(BUILD)/checks/port_paths

.PHONY: port-paths
port-paths: flow/report_port_paths.tcl
	@test -r $(FLOW_OUT)/final.odb || { echo "port-paths: no layout $(FLOW_OUT)/final.odb"; exit 1; }
	@test -r $(PORT_PATHS_SPEF) || { echo "port-paths: no extraction $(PORT_PATHS_SPEF)"; exit 1; }
	@mkdir -p $(PORT_PATHS_OUT)
	PORT_PATHS_SPEF=$(PORT_PATHS_SPEF) PORT_PATHS_OUT=$(PORT_PATHS_OUT) \
	    $(PNR) -log $(PORT_PATHS_OUT)/port_paths.log flow/report_port_paths.tcl > /dev/null 2>&1 \
	    || { tail -20 $(PORT_PATHS_OUT)/port_paths.log; exit 1; }
	@grep -h "^port_paths " $(PORT_PATHS_OUT)/port_paths.log

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# KLayout streams the routed DEF with the platform's layer map and puts the
# cells' and SRAMs' own layouts in place of their abstracts.
KLAYOUT      ?= klayout
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach cell,$(FLOW_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef)
GDS_LAYOUTS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(FLOW_SRAMS),$(PLATFORM_DIR)/gds/$(cell).gds)

$(FLOW_OUT)/rdp.gds: $(FLOW_OUT)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_LAYOUTS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(FLOW_OUT)/logs/rdp.gds.log 2>&1 \
	    || { tail -5 $(FLOW_OUT)/logs/rdp.gds.log; rm -f $@; exit 1; }
	@grep -h "^merge_gds" $(FLOW_OUT)/logs/rdp.gds.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS_OUT ?= build/views
export VIEWS_OUT

$(VIEWS_OUT)/rdp.gds: $(FLOW_OUT)/rdp.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/rdp.v: $(FLOW_OUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/rdp_%.spef: $(FLOW_OUT)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/rdp_func.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/rdp_shift.sdc: $(FLOW_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from the functional SDC without its
# driving cells, which would add the clock port's buffer to every arc.
$(VIEWS_OUT)/model_func.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

$(VIEWS_OUT)/rdp_%.lib: $(FLOW_OUT)/final.odb $(VIEWS_OUT)/rdp_%.spef $(VIEWS_OUT)/model_func.sdc flow/write_views.tcl
	FLOW_CORNER=$* VIEWS_SDC=$(VIEWS_OUT)/model_func.sdc \
	    $(PNR) -log $(FLOW_OUT)/logs/views_$*.log flow/write_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/views_$*.log; rm -f $@; exit 1; }

# The slow session writes the abstract and the netlist with supplies too.
$(VIEWS_OUT)/rdp.lef $(VIEWS_OUT)/rdp_pg.v: $(VIEWS_OUT)/rdp_slow.lib
	@test -f $@

VIEWS := $(addprefix $(VIEWS_OUT)/,rdp.gds rdp.lef rdp_slow.lib rdp_fast.lib rdp.v rdp_pg.v \
             rdp_slow.spef rdp_fast.spef rdp_func.sdc rdp_shift.sdc)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: flow-floorplan flow-power flow-scan-swap flow-global-place flow-scan-stitch flow-place flow-images
.PHONY: flow-cts flow-cts-repair flow-global-route flow-detail-route flow-final flow-route gds views
.PHONY: south-pins flow-clean
flow-floorplan:     $(FLOW_OUT)/1_floorplan.odb
flow-power:         $(FLOW_OUT)/2_power.odb
flow-scan-swap:     $(FLOW_OUT)/3_scan_swap.odb
flow-global-place:  $(FLOW_OUT)/4_global_place.odb
flow-scan-stitch:   $(FLOW_OUT)/5_scan_stitch.odb
flow-place:         $(FLOW_OUT)/6_detail_place.odb
flow-cts:           $(FLOW_OUT)/7_clock_tree.odb $(filter %7_clock_tree.clocks_slow.rpt %7_clock_tree.clocks_fast.rpt,$(FLOW_CLOCK_REPORTS))
flow-cts-repair:    $(FLOW_OUT)/8_cts_repair.odb
flow-global-route:  $(FLOW_OUT)/9_global_route.odb
flow-detail-route:  $(FLOW_OUT)/10_detail_route.odb
flow-final:         $(FLOW_OUT)/final.odb
flow-route:         $(FLOW_OUT)/final.odb $(FLOW_OUT)/rdp.gds $(FLOW_OUT)/final.png $(FLOW_CLOCK_REPORTS)
flow-images:        $(FLOW_OUT)/1_floorplan.png $(FLOW_OUT)/2_power.png $(FLOW_OUT)/4_global_place.png \
                    $(FLOW_OUT)/6_detail_place.png $(FLOW_OUT)/final.png
gds:                $(FLOW_OUT)/rdp.gds
views:              $(VIEWS)

all: flow-route views

south-pins:
	tclsh flow/make_south_pins.tcl

flow-clean:
	rm -rf $(foreach stage,$(FLOW_STAGES),$(FLOW_OUT)/$(stage).*) $(FLOW_OUT)/stamps $(FLOW_OUT)/logs \
	    $(FLOW_OUT)/reports $(FLOW_OUT)/selftest $(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/final.* \
	    $(FLOW_OUT)/final_*.spef $(FLOW_OUT)/rdp.gds $(VIEWS_OUT)

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

CHECK_DEF    ?= $(FLOW_OUT)/6_detail_place.def
CHECK_FAULTS ?= swap_pins:south_order flip_macro:macros cell_in_halo:keep_outs bypass_latch:scan_chains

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

# ---------------------------------------------------------------------------
# Closure classes
# ---------------------------------------------------------------------------

# Worst path and near-critical endpoints of each class, setup at the slow
# corner and hold at the fast one, on a stage's database with its wire
# estimate or on a routed one with the extraction of each corner given.
CLASSES_STAGE ?= 6_detail_place
CLASSES_OUT   ?= $(FLOW_OUT)/reports/classes_$(CLASSES_STAGE)
CLASSES_SPEF_slow ?=
CLASSES_SPEF_fast ?=

.PHONY: classes
classes: flow/report_classes.tcl
	@test -r $(FLOW_OUT)/$(CLASSES_STAGE).odb || { echo "classes: no layout $(FLOW_OUT)/$(CLASSES_STAGE).odb"; exit 1; }
	@mkdir -p $(CLASSES_OUT)
	@for corner in slow fast; do \
	    spef=$$( [ $$corner = slow ] && echo "$(CLASSES_SPEF_slow)" || echo "$(CLASSES_SPEF_fast)" ); \
	    env CLASSES_CORNER=$$corner CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_OUT=$(CLASSES_OUT) \
	        $${spef:+CLASSES_SPEF=$$spef} \
	        $(PNR) -log $(CLASSES_OUT)/classes_$$corner.log flow/report_classes.tcl > /dev/null 2>&1 \
	        || { tail -20 $(CLASSES_OUT)/classes_$$corner.log; exit 1; }; \
	done
	@cat $(CLASSES_OUT)/classes_slow.rpt $(CLASSES_OUT)/classes_fast.rpt

# ---------------------------------------------------------------------------
# Resets through set and clear arcs
# ---------------------------------------------------------------------------

# Setup and hold of both reset classes at the slow and fast corners, on a
# routed layout with the extraction of each corner. Both corners run, and
# a negative slack at either fails the target.
RESET_ARCS_STAGE     ?= final
RESET_ARCS_OUT       ?= $(FLOW_OUT)/reports/reset_arcs
RESET_ARCS_SPEF_slow ?=
RESET_ARCS_SPEF_fast ?=

.PHONY: reset-arcs reset-arcs-selftest
reset-arcs: flow/report_reset_arcs.tcl
	@test -r $(FLOW_OUT)/$(RESET_ARCS_STAGE).odb || { echo "reset-arcs: no layout $(FLOW_OUT)/$(RESET_ARCS_STAGE).odb"; exit 1; }
	@test -n "$(RESET_ARCS_SPEF_slow)" -a -n "$(RESET_ARCS_SPEF_fast)" \
	    || { echo "reset-arcs: FAIL, the extraction of each corner must be given"; exit 1; }
	@mkdir -p $(RESET_ARCS_OUT)
	@status=0; for corner in slow fast; do \
	    spef=$$( [ $$corner = slow ] && echo "$(RESET_ARCS_SPEF_slow)" || echo "$(RESET_ARCS_SPEF_fast)" ); \
	    env RESET_ARCS_CORNER=$$corner RESET_ARCS_STAGE=$(RESET_ARCS_STAGE) RESET_ARCS_OUT=$(RESET_ARCS_OUT) \
	        RESET_ARCS_SPEF=$$spef $(PNR) -log $(RESET_ARCS_OUT)/reset_arcs_$$corner.log flow/report_reset_arcs.tcl \
	        > /dev/null 2>&1 || status=1; \
	    grep -h "^reset_arcs\|FLOW-ERROR" $(RESET_ARCS_OUT)/reset_arcs_$$corner.log \
	        || { echo "reset-arcs: no report in $(RESET_ARCS_OUT)/reset_arcs_$$corner.log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset-arcs: FAIL on $(FLOW_OUT)"; exit 1; fi
	@echo "reset-arcs: pass on $(FLOW_OUT)"

# Bad inputs: a copy of the SDC that takes 20 ns from every path of one
# direction, setup and hold alike, must fail that direction's class and
# no other at both corners.
RESET_ARCS_SELFTEST := $(RESET_ARCS_OUT)/selftest

reset-arcs-selftest: flow/report_reset_arcs.tcl
	@rm -rf $(RESET_ARCS_SELFTEST); mkdir -p $(RESET_ARCS_SELFTEST)
	@for entry in axi_reset_arcs:axi_clk:core_clk core_reset_arcs:core_clk:axi_clk; do \
	    class=$${entry%%:*}; clocks=$${entry#*:}; launch=$${clocks%%:*}; capture=$${clocks#*:}; other=$$( \
	        [ $$class = axi_reset_arcs ] && echo core_reset_arcs || echo axi_reset_arcs ); \
	    sdc=$(RESET_ARCS_SELFTEST)/$$class.sdc; \
	    { cat $(FLOW_SDC); \
	      echo "set_clock_uncertainty -from [get_clocks $$launch] -to [get_clocks $$capture] -setup 20.0"; \
	      echo "set_clock_uncertainty -from [get_clocks $$launch] -to [get_clocks $$capture] -hold 20.0"; } > $$sdc; \
	    if $(MAKE) --no-print-directory reset-arcs FLOW_SDC=$$sdc RESET_ARCS_OUT=$(RESET_ARCS_SELFTEST)/$$class \
	        RESET_ARCS_SPEF_slow=$(RESET_ARCS_SPEF_slow) RESET_ARCS_SPEF_fast=$(RESET_ARCS_SPEF_fast) \
	        > $(RESET_ARCS_SELFTEST)/$$class.log 2>&1; then \
	        echo "reset-arcs-selftest: FAIL, $$sdc passed the check"; exit 1; fi; \
	    for corner in slow fast; do for check in setup hold; do \
	        grep -q "^reset_arcs: FAIL $$class $$check $$corner -" $(RESET_ARCS_SELFTEST)/$$class.log \
	            || { echo "reset-arcs-selftest: FAIL, $$sdc did not fail $$class $$check at $$corner"; exit 1; }; \
	    done; done; \
	    if grep -q "^reset_arcs: FAIL $$other \|FLOW-ERROR" $(RESET_ARCS_SELFTEST)/$$class.log; then \
	        echo "reset-arcs-selftest: FAIL, $$sdc failed more than $$class"; exit 1; fi; \
	    echo "reset-arcs-selftest: $$class fails setup and hold at both corners on $$sdc"; \
	done
