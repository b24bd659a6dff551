# ----------------------------------------------------------------------------
# eco.mk : detection-flag ECO on the routed release 1.0 database
# ----------------------------------------------------------------------------

# The patch changes RTL, model, bench and case generator in a copy, and the
# ECO stages take the released database to the patched netlist. Release
# 1.0's own stages and files are left as they are.
ECO_NAME     := detect
ECO_PREFIX   := eco_$(ECO_NAME)
ECO_PATCH    := eco/$(ECO_NAME)/$(ECO_NAME).patch
ECO_DIR      := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_VIEWS    := $(ECO_DIR)/views
ECO_BASE     := $(FLOW_OUT)/final.odb
ECO_SOURCES  := $(RTL_LIST) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*/*.sv) $(ECO_PATCH)

# A chain may grow to the mean length after the ECO plus this many cells
# (specification, section 11.6).
ECO_CHAIN_SLACK := 3

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The cases are generated again in the copy by the patched generator.
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES),patch)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py > cases.log
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py > test_model.log 2>&1 \
	    || { tail -n 20 $(ECO_SRC)/test_model.log; exit 1; }
	cd $(ECO_SRC) && $(PYTHON) model/rdp_model.py check tests/cases/*/ > check_cases.log 2>&1 \
	    || { tail -n 20 $(ECO_SRC)/check_cases.log; exit 1; }
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

# The change is derived from the released routed netlist and a synthesis
# of the patched RTL (tools/eco.mk).
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_DIR)/change.tcl: $(ECO_DIR)/synth/rdp.v $(FLOW_OUT)/final.v scripts/eco_derive.py
	$(PYTHON) scripts/eco_derive.py $(ECO_LIBERTY) $(FLOW_OUT)/final.v $(ECO_DIR)/synth/rdp.v \
	    $(ECO_PREFIX) $@ $(ECO_DIR)/change.json

.PHONY: eco-change eco-change-selftest
eco-change: $(ECO_DIR)/change.tcl

# The released synthesis against its own routed netlist must give no
# change, and a copy with one NAND turned into a NOR must give some.
eco-change-selftest: $(SYNTH_DIR)/rdp.v $(FLOW_OUT)/final.v scripts/eco_derive.py
	@mkdir -p $(ECO_DIR)/selftest
	$(PYTHON) scripts/eco_derive.py $(ECO_LIBERTY) $(FLOW_OUT)/final.v $(SYNTH_DIR)/rdp.v \
	    eco_same $(ECO_DIR)/selftest/same.tcl $(ECO_DIR)/selftest/same.json
	@! grep -q '^eco_' $(ECO_DIR)/selftest/same.tcl || { echo "$@: FAIL, the released netlist gave a change"; exit 1; }
	@awk '!done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1 /, "sg13g2_nor2_1  "); done = 1 } { print }' \
	    $(SYNTH_DIR)/rdp.v > $(ECO_DIR)/selftest/nor.v
	$(PYTHON) scripts/eco_derive.py $(ECO_LIBERTY) $(FLOW_OUT)/final.v $(ECO_DIR)/selftest/nor.v \
	    eco_nor $(ECO_DIR)/selftest/nor.tcl $(ECO_DIR)/selftest/nor.json
	@grep -q '^eco_reconnect' $(ECO_DIR)/selftest/nor.tcl || { echo "$@: FAIL, a changed gate gave no change"; exit 1; }
	@echo "$@: no change from the released netlist, and the changed gate is found"

# ---------------------------------------------------------------------------
# ECO stages
# ---------------------------------------------------------------------------

ECO_STAGES := eco_1_change eco_2_repair eco_3_route
stamp_inputs_eco_1_change := flow/eco_1_change.tcl flow/eco_common.tcl flow/common.tcl $(ECO_BASE) $(ECO_DIR)/change.tcl
stamp_inputs_eco_2_repair := flow/eco_2_repair.tcl flow/eco_common.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                             $(ECO_FLOW)/eco_1_change.odb
stamp_inputs_eco_3_route  := flow/eco_3_route.tcl flow/eco_common.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                             $(ECO_FLOW)/eco_2_repair.odb
stamp_inputs_eco_final    := flow/11_final.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(ECO_FLOW)/10_detail_route.odb

$(ECO_FLOW)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(stamp_inputs_$*) > $@.new 2>/dev/null || { echo "eco: missing input of $*"; rm -f $@.new; exit 1; }
	@echo "PNR=$(PNR) FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) ECO_CHAIN_SLACK=$(ECO_CHAIN_SLACK)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_FLOW)/stamps/%.sum
$(foreach stage,$(ECO_STAGES) eco_final,$(eval $(ECO_FLOW)/stamps/$(stage).sum: $(stamp_inputs_$(stage))))

ECO_ENV := FLOW_OUT=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_DIR)/change.tcl ECO_PREFIX=$(ECO_PREFIX) \
           ECO_CHAIN_SLACK=$(ECO_CHAIN_SLACK) FLOW_THREADS=8 OMP_NUM_THREADS=8

# $(call eco_stage,STAGE,SCRIPT,OUTPUT)
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR) -log $(ECO_FLOW)/logs/$(1).log $(2) > /dev/null 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/$(1).log; rm -f $(3); exit 1; }
	@grep -h "FLOW-\|^eco_\|^11_final" $(ECO_FLOW)/logs/$(1).log || true
endef

# The ECO starts only from the released layout. The digest is that of the
# final DEF of release 1.0 as make rebuilds it.
ECO_BASE_DIGEST := eco/$(ECO_NAME)/base_def.sha256

$(ECO_DIR)/base.same: $(FLOW_OUT)/final.def $(ECO_BASE_DIGEST)
	@mkdir -p $(@D)
	@test "$$(sha256sum < $< | cut -d ' ' -f 1)" = "$$(cut -d ' ' -f 1 $(ECO_BASE_DIGEST))" \
	    || { echo "eco: $< is not the released layout of $(ECO_BASE_DIGEST)"; exit 1; }
	touch $@

$(ECO_FLOW)/eco_1_change.odb: $(ECO_FLOW)/stamps/eco_1_change.sum $(ECO_DIR)/base.same
	$(call eco_stage,eco_1_change,flow/eco_1_change.tcl,$@)

$(ECO_FLOW)/eco_2_repair.odb: $(ECO_FLOW)/stamps/eco_2_repair.sum $(ECO_FLOW)/eco_1_change.odb
	$(call eco_stage,eco_2_repair,flow/eco_2_repair.tcl,$@)

$(ECO_FLOW)/10_detail_route.odb: $(ECO_FLOW)/stamps/eco_3_route.sum $(ECO_FLOW)/eco_2_repair.odb
	$(call eco_stage,eco_3_route,flow/eco_3_route.tcl,$@)

# The main flow's final stage, on the ECO's routed database
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/stamps/eco_final.sum $(ECO_FLOW)/10_detail_route.odb
	$(call eco_stage,11_final,flow/11_final.tcl,$@)

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final_slow.spef $(ECO_FLOW)/final_fast.spef \
$(ECO_FLOW)/scan_chains.txt $(ECO_FLOW)/eco_removed.txt: $(ECO_FLOW)/final.odb
	@test -f $@

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.odb flow/save_image.tcl
	FLOW_DEF=$(ECO_FLOW)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_GRID=0 \
	    $(OPENROAD) flow/save_image.tcl > $(ECO_FLOW)/logs/final.image.log 2>&1

# Removed cells, for the frozen comparison of sign-off. The table is
# committed, so that the configuration reads without a layout, and the ECO
# fails where the stage removed other cells than it names.
ECO_EXCEPT := eco/$(ECO_NAME)/frozen_except.toml

$(ECO_DIR)/frozen_except.toml: $(ECO_FLOW)/eco_removed.txt
	{ echo "# Written by flow/eco.mk from the list of cells that the ECO stage removed"; \
	  echo "[frozen]"; \
	  echo "except = [$$(sed -e 's/\\//g; s/.*/"&"/' $< | paste -sd, -)]"; } > $@

$(ECO_DIR)/frozen_except.same: $(ECO_DIR)/frozen_except.toml $(ECO_EXCEPT)
	@cmp -s $< $(ECO_EXCEPT) || { echo "eco: $(ECO_EXCEPT) differs from $<, the cells that the ECO removed"; exit 1; }
	touch $@

$(ECO_FLOW)/rdp.gds: $(ECO_FLOW)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_LAYOUTS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(ECO_FLOW)/logs/rdp.gds.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/logs/rdp.gds.log; rm -f $@; exit 1; }
	@grep -h "^merge_gds" $(ECO_FLOW)/logs/rdp.gds.log

# New clock leaves, sink latency and new paths, one corner a session
ECO_REPORT_OUT := $(ECO_DIR)/reports

$(ECO_REPORT_OUT)/eco_%.rpt: $(ECO_FLOW)/final.odb flow/report_eco.tcl
	@mkdir -p $(@D)
	FLOW_OUT=$(ECO_FLOW) ECO_REPORT_CORNER=$* ECO_REPORT_OUT=$(ECO_REPORT_OUT) ECO_PREFIX=$(ECO_PREFIX) \
	    $(PNR) -log $(ECO_REPORT_OUT)/eco_$*.log flow/report_eco.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_REPORT_OUT)/eco_$*.log; rm -f $@; exit 1; }

.PHONY: eco-report
eco-report: $(ECO_REPORT_OUT)/eco_slow.rpt $(ECO_REPORT_OUT)/eco_fast.rpt
	@cat $^

# Picture of the added cells over the released ones
$(ECO_DIR)/eco_cells.png: $(FLOW_OUT)/final.def $(ECO_FLOW)/final.def scripts/draw_eco_cells.py
	$(PYTHON) scripts/draw_eco_cells.py $(FLOW_OUT)/final.def $(ECO_FLOW)/final.def $@ \
	    $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach cell,$(FLOW_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef))

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

.PHONY: eco-flow
eco-flow: $(ECO_FLOW)/final.odb $(ECO_FLOW)/rdp.gds $(ECO_DIR)/frozen_except.same

# ---------------------------------------------------------------------------
# Hand-off views of release 1.1
# ---------------------------------------------------------------------------

$(ECO_VIEWS)/rdp.gds: $(ECO_FLOW)/rdp.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/rdp.v: $(ECO_FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/rdp_%.spef: $(ECO_FLOW)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/rdp_func.sdc $(ECO_VIEWS)/rdp_shift.sdc: $(ECO_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/model_func.sdc: constraints/rdp_func.sdc
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

$(ECO_VIEWS)/rdp_%.lib: $(ECO_FLOW)/final.odb $(ECO_VIEWS)/rdp_%.spef $(ECO_VIEWS)/model_func.sdc flow/write_views.tcl
	FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) FLOW_CORNER=$* VIEWS_SDC=$(ECO_VIEWS)/model_func.sdc \
	    $(PNR) -log $(ECO_FLOW)/logs/views_$*.log flow/write_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/views_$*.log; rm -f $@; exit 1; }

$(ECO_VIEWS)/rdp.lef $(ECO_VIEWS)/rdp_pg.v: $(ECO_VIEWS)/rdp_slow.lib
	@test -f $@

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,rdp.gds rdp.lef rdp_slow.lib rdp_fast.lib rdp.v rdp_pg.v \
                      rdp_slow.spef rdp_fast.spef rdp_func.sdc rdp_shift.sdc)

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)
