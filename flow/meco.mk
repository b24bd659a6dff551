# ----------------------------------------------------------------------------
# meco.mk : metal-only change of the spare-cell base, release 1.5
# ----------------------------------------------------------------------------

# STATUS.DETECTED is built from spare cells of release 1.4 in the metal and
# via layers alone. The change's RTL, model and bench are one patch on
# release 1.3's, applied to a copy, and its layout starts from release
# 1.4's routed database, which make rebuilds and checks first.
MECO_DIR      := $(BUILD)/meco
MECO_SRC      := $(MECO_DIR)/src
MECO_FLOW     := $(MECO_DIR)/flow
MECO_VIEWS    := $(MECO_DIR)/views
MECO_PATCH    := meco/detected.patch
MECO_MAPPING  := meco/mapping.txt
MECO_DESIGN   := meco/design.json
MECO_SDC      := constraints/rdp_meco_func.sdc
MECO_SHIFT_SDC := constraints/rdp_meco_shift.sdc
MECO_DIGEST_1_4 := meco/release_1_4.sha256
MECO_BASE     := $(SPARE_FLOW)/final.def

# Layers whose masks the change keeps, and layers that it may change
MECO_KEPT_LAYERS := Metal5 Via4 TopVia1 TopMetal1

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# Release 1.4 is rebuilt as make builds it, which checks releases 1.0 to
# 1.3 on the way, and its final DEF must match the recorded digest.
define meco_release_1_4
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "meco: release 1.4 does not rebuild to the digest of $(1)"; exit 1; }
endef

$(MECO_DIR)/released.same: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-route
	$(call meco_release_1_4,$(MECO_DIGEST_1_4))
	@if [ ! -f $@ ] || ! cmp -s $(MECO_DIGEST_1_4) $@; then cp $(MECO_DIGEST_1_4) $@; fi

.PHONY: meco-released meco-check-released-1-4
meco-released: $(MECO_DIR)/released.same

MECO_CHECK_1_4 ?= $(MECO_DIGEST_1_4)
meco-check-released-1-4:
	$(call meco_release_1_4,$(MECO_CHECK_1_4))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# RTL of release 1.3, with the model, bench and case generator of release
# 1.1 that release 1.3 runs, and the change's patch over all of them
$(MECO_SRC)/applied: $(LP_SRC)/applied $(ECO_SRC)/applied $(MECO_PATCH)
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r $(LP_SRC)/rtl $(MECO_SRC)/
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(MECO_SRC)/
	patch -s -p1 -d $(MECO_SRC) < $(MECO_PATCH)
	cd $(MECO_SRC) && $(PYTHON) model/make_cases.py > cases.log
	cd $(MECO_SRC) && $(PYTHON) model/test_model.py > test_model.log 2>&1 \
	    || { tail -n 20 $(MECO_SRC)/test_model.log; exit 1; }
	cd $(MECO_SRC) && $(PYTHON) model/rdp_model.py check tests/cases/*/ > check_cases.log 2>&1 \
	    || { tail -n 20 $(MECO_SRC)/check_cases.log; exit 1; }
	touch $@

.PHONY: meco-source
meco-source: $(MECO_SRC)/applied

# The change's constraints are release 1.4's below their banner.
$(MECO_DIR)/design.same: $(MECO_SDC) $(MECO_SHIFT_SDC) $(SPARE_SDC) $(SPARE_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call spare_same_constraints,$(MECO_SDC),$(SPARE_SDC))
	$(call spare_same_constraints,$(MECO_SHIFT_SDC),$(SPARE_SHIFT_SDC))
	touch $@

.PHONY: meco-design
meco-design: $(MECO_DIR)/design.same meco-source

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

MECO_ENV := FLOW_OUT=$(MECO_FLOW) FLOW_THREADS=8 OMP_NUM_THREADS=8 MECO_MAPPING=$(MECO_MAPPING) \
            FLOW_SDC=$(MECO_SDC) FLOW_SHIFT_SDC=$(MECO_SHIFT_SDC)

# $(call meco_stage,NAME,SCRIPT,OUTPUT,SETTINGS)
define meco_stage
	@mkdir -p $(MECO_FLOW)/logs $(MECO_FLOW)/reports
	$(MECO_ENV) $(4) $(PNR) -log $(MECO_FLOW)/logs/$(1).log $(2) > /dev/null 2>&1 \
	    || { tail -20 $(MECO_FLOW)/logs/$(1).log; rm -f $(3); exit 1; }
	@grep -h "FLOW-\|^meco_\|^11_final" $(MECO_FLOW)/logs/$(1).log || true
endef

$(MECO_FLOW)/stamps/%.sum: FORCE
	$(call content_stamp,$(meco_inputs_$*),PNR=$(PNR))

meco_inputs_meco_1_change := flow/meco_1_change.tcl flow/common.tcl scripts/meco_wires.py $(MECO_MAPPING) $(MECO_BASE)
meco_inputs_meco_2_route  := flow/meco_2_route.tcl flow/common.tcl scripts/meco_wires.py $(MECO_MAPPING) $(MECO_BASE)
meco_inputs_meco_3_load   := flow/meco_3_load.tcl flow/common.tcl scripts/meco_wires.py $(MECO_MAPPING) $(MECO_BASE)
meco_inputs_11_final      := flow/11_final.tcl flow/common.tcl $(MECO_SDC) $(MECO_SHIFT_SDC) $(MECO_MAPPING) $(MECO_BASE)

.PRECIOUS: $(MECO_FLOW)/stamps/%.sum

# Every wire of release 1.4 is held fixed for the router.
$(MECO_FLOW)/meco_1_change.def: $(MECO_FLOW)/stamps/meco_1_change.sum $(MECO_DIR)/released.same
	@mkdir -p $(@D)
	$(PYTHON) scripts/meco_wires.py hold $(MECO_BASE) $(MECO_FLOW)/meco_base.def
	$(call meco_stage,meco_1_change,flow/meco_1_change.tcl,$@,MECO_BASE_DEF=$(MECO_FLOW)/meco_base.def)

# A net that gains two loads gets one in each round.
$(MECO_FLOW)/meco_2_route_2.def: $(MECO_FLOW)/stamps/meco_2_route.sum $(MECO_FLOW)/meco_1_change.def
	$(call meco_stage,meco_2_route_1,flow/meco_2_route.tcl,$@,MECO_ROUND=1 \
	    MECO_ROUTE_IN=$(MECO_FLOW)/meco_1_change.def MECO_ROUTE_OUT=$(MECO_FLOW)/meco_2_route_1.def)
	$(PYTHON) scripts/meco_wires.py hold $(MECO_FLOW)/meco_2_route_1.def $(MECO_FLOW)/meco_2_route_1_held.def
	$(call meco_stage,meco_2_route_2,flow/meco_2_route.tcl,$@,MECO_ROUND=2 \
	    MECO_ROUTE_IN=$(MECO_FLOW)/meco_2_route_1_held.def MECO_ROUTE_OUT=$@)

# The routes of the change's nets go into release 1.4's DEF, so that every
# other statement stays as it was, and make checks that it did.
$(MECO_FLOW)/10_detail_route.odb: $(MECO_FLOW)/stamps/meco_3_load.sum $(MECO_FLOW)/meco_2_route_2.def
	$(PYTHON) scripts/meco_wires.py splice $(MECO_BASE) $(MECO_FLOW)/meco_2_route_2.def \
	    $(MECO_FLOW)/meco_nets.txt $(MECO_FLOW)/meco_3_load.def
	$(PYTHON) scripts/meco_wires.py compare $(MECO_BASE) $(MECO_FLOW)/meco_3_load.def $(MECO_FLOW)/meco_nets.txt \
	    --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_SRAMS) --frozen $(MECO_KEPT_LAYERS) > $(MECO_FLOW)/reports/meco_wires.rpt \
	    || { cat $(MECO_FLOW)/reports/meco_wires.rpt; exit 1; }
	@tail -n 1 $(MECO_FLOW)/reports/meco_wires.rpt
	$(call meco_stage,meco_3_load,flow/meco_3_load.tcl,$@)

$(MECO_FLOW)/final.odb: $(MECO_FLOW)/stamps/11_final.sum $(MECO_FLOW)/10_detail_route.odb
	$(call meco_stage,11_final,flow/11_final.tcl,$@)

$(MECO_FLOW)/final.def $(MECO_FLOW)/final.v $(MECO_FLOW)/final_slow.spef $(MECO_FLOW)/final_fast.spef: $(MECO_FLOW)/final.odb
	@test -f $@

# The scan chains are release 1.4's.
$(MECO_FLOW)/scan_chains.txt: $(SPARE_FLOW)/scan_chains.txt
	cp $< $@

$(MECO_FLOW)/rdp.gds: $(MECO_FLOW)/final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_LAYOUTS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(MECO_FLOW)/logs/rdp.gds.log 2>&1 \
	    || { tail -5 $(MECO_FLOW)/logs/rdp.gds.log; rm -f $@; exit 1; }
	@grep -h "^merge_gds" $(MECO_FLOW)/logs/rdp.gds.log

$(MECO_FLOW)/final.png: $(MECO_FLOW)/final.odb flow/save_image.tcl
	FLOW_DEF=$(MECO_FLOW)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_GRID=0 \
	    $(OPENROAD) flow/save_image.tcl > $(MECO_FLOW)/logs/final.image.log 2>&1

.PHONY: meco-change meco-route meco-flow
meco-change: $(MECO_FLOW)/meco_1_change.def
meco-route: $(MECO_FLOW)/final.odb
meco-flow: $(MECO_FLOW)/final.odb $(MECO_FLOW)/rdp.gds $(MECO_FLOW)/scan_chains.txt

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(MECO_VIEWS)/rdp.gds: $(MECO_FLOW)/rdp.gds
	@mkdir -p $(@D)
	cp $< $@

$(MECO_VIEWS)/rdp.v: $(MECO_FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(MECO_VIEWS)/rdp_%.spef: $(MECO_FLOW)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(MECO_VIEWS)/rdp_func.sdc: $(MECO_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(MECO_VIEWS)/rdp_shift.sdc: $(MECO_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(MECO_VIEWS)/model_func.sdc: $(MECO_SDC)
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

$(MECO_VIEWS)/rdp_%.lib: $(MECO_FLOW)/final.odb $(MECO_VIEWS)/rdp_%.spef $(MECO_VIEWS)/model_func.sdc flow/write_views.tcl
	FLOW_OUT=$(MECO_FLOW) VIEWS_OUT=$(MECO_VIEWS) FLOW_CORNER=$* VIEWS_SDC=$(MECO_VIEWS)/model_func.sdc \
	    $(PNR) -log $(MECO_FLOW)/logs/views_$*.log flow/write_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(MECO_FLOW)/logs/views_$*.log; rm -f $@; exit 1; }

$(MECO_VIEWS)/rdp.lef $(MECO_VIEWS)/rdp_pg.v: $(MECO_VIEWS)/rdp_slow.lib
	@test -f $@

# The spare map marks the cells that the mapping uses.
$(MECO_VIEWS)/rdp_spare_map.txt: $(MECO_FLOW)/final.odb flow/write_spare_map.tcl $(MECO_MAPPING)
	@mkdir -p $(@D)
	FLOW_OUT=$(MECO_FLOW) SPARE_MAP=$@ MECO_MAPPING=$(MECO_MAPPING) \
	    $(PNR) -log $(MECO_FLOW)/logs/spare_map.log flow/write_spare_map.tcl > /dev/null 2>&1 \
	    || { tail -20 $(MECO_FLOW)/logs/spare_map.log; rm -f $@; exit 1; }
	@grep -h "^spare map: " $(MECO_FLOW)/logs/spare_map.log

MECO_VIEW_FILES := $(addprefix $(MECO_VIEWS)/,rdp.gds rdp.lef rdp_slow.lib rdp_fast.lib rdp.v rdp_pg.v \
                       rdp_slow.spef rdp_fast.spef rdp_func.sdc rdp_shift.sdc rdp_spare_map.txt)

.PHONY: meco-views
meco-views: $(MECO_VIEW_FILES)

# ---------------------------------------------------------------------------
# Self-tests
# ---------------------------------------------------------------------------

# The digest check must fail on a wrong digest, and the mapping script must
# refuse a mapping that names a used, a missing or a wrong-type cell.
MECO_SELFTEST := $(MECO_DIR)/selftest

.PHONY: meco-selftest
meco-selftest: $(MECO_DIR)/released.same
	@rm -rf $(MECO_SELFTEST) && mkdir -p $(MECO_SELFTEST)
	@sed -e "1s/^./0/; 1s/^00/11/" $(MECO_DIGEST_1_4) > $(MECO_SELFTEST)/release_1_4.sha256
	@if $(MAKE) --no-print-directory -s meco-check-released-1-4 MECO_CHECK_1_4=$(MECO_SELFTEST)/release_1_4.sha256 \
	    > $(MECO_SELFTEST)/digest_1_4.log 2>&1; then echo "meco-selftest: a wrong 1.4 digest passed"; exit 1; fi
	@grep -h "^meco: " $(MECO_SELFTEST)/digest_1_4.log
	$(MAKE) --no-print-directory meco-selftest-mapping
	@echo "meco-selftest: each check fails its bad input"

# The mapping script's refusals alone, on any DEF that holds release 1.4's
# spare cells and ties
MECO_SELFTEST_BASE ?= $(MECO_BASE)

.PHONY: meco-selftest-mapping
meco-selftest-mapping:
	@rm -rf $(MECO_SELFTEST)/mapping && mkdir -p $(MECO_SELFTEST)/mapping
	@cp $(MECO_SELFTEST_BASE) $(MECO_SELFTEST)/mapping/good_base.def
	@sed -e 's/^spare  spare_13_nand_0 /spare  spare_13_nor_0  /' $(MECO_MAPPING) > $(MECO_SELFTEST)/mapping/wrong_type.txt
	@sed -e 's/^spare  spare_13_nand_0 /spare  spare_99_nand_0 /' $(MECO_MAPPING) > $(MECO_SELFTEST)/mapping/missing.txt
	@cp $(MECO_MAPPING) $(MECO_SELFTEST)/mapping/used.txt
	@cp $(MECO_MAPPING) $(MECO_SELFTEST)/mapping/good.txt
	@sed -e '/^    - spare_13_low_[0-9] /s/ ( spare_13_nand_0 A )//' \
	    -e '/^    - _00826_ /s/ + USE/ ( spare_13_nand_0 A ) + USE/' $(MECO_SELFTEST_BASE) > $(MECO_SELFTEST)/mapping/used_base.def
	@grep -q "_00826_ .*spare_13_nand_0 A" $(MECO_SELFTEST)/mapping/used_base.def \
	    || { echo "meco-selftest-mapping: FAIL, the used cell could not be made"; exit 1; }
	@cp $(MECO_SELFTEST_BASE) $(MECO_SELFTEST)/mapping/wrong_type_base.def
	@cp $(MECO_SELFTEST_BASE) $(MECO_SELFTEST)/mapping/missing_base.def
	@for case in good wrong_type missing used; do \
	    mkdir -p $(MECO_SELFTEST)/mapping/$$case; \
	    base=$(MECO_SELFTEST)/mapping/$${case}_base.def; [ $$case = good ] && base=$(MECO_SELFTEST)/mapping/good_base.def; \
	    status=0; $(MECO_ENV) FLOW_OUT=$(MECO_SELFTEST)/mapping/$$case MECO_MAPPING=$(MECO_SELFTEST)/mapping/$$case.txt \
	        MECO_BASE_DEF=$$base $(PNR) -log $(MECO_SELFTEST)/mapping/$$case.log flow/meco_1_change.tcl > /dev/null 2>&1 || status=$$?; \
	    if [ $$case = good ] && [ $$status -ne 0 ]; then echo "meco-selftest-mapping: FAIL, the mapping itself was refused"; \
	        tail -n 5 $(MECO_SELFTEST)/mapping/$$case.log; exit 1; fi; \
	    if [ $$case != good ] && [ $$status -eq 0 ]; then echo "meco-selftest-mapping: FAIL, the mapping with a $$case cell was taken"; exit 1; fi; \
	    if [ $$case != good ] && ! grep -q "refused" $(MECO_SELFTEST)/mapping/$$case.log; then \
	        echo "meco-selftest-mapping: FAIL, the $$case case stopped without a refusal"; exit 1; fi; \
	    grep -h "refused\|groups used" $(MECO_SELFTEST)/mapping/$$case.log | head -n 2; done
	@echo "meco-selftest-mapping: the mapping is taken, and a used, a missing and a wrong-type cell are refused"

# DETECTED mapped into group 8, as first tried: the change's route must
# stop on the router violation that group 8's multiplexer output leaves.
MECO_SELFTEST_ROUTE := $(MECO_SELFTEST)/route

.PHONY: meco-selftest-route
meco-selftest-route: $(MECO_FLOW)/meco_1_change.def
	@rm -rf $(MECO_SELFTEST_ROUTE) && mkdir -p $(MECO_SELFTEST_ROUTE)/logs $(MECO_SELFTEST_ROUTE)/reports
	@sed -e 's/spare_14_/spare_8_/g' $(MECO_MAPPING) > $(MECO_SELFTEST_ROUTE)/group_8.txt
	@grep -q '^spare  spare_8_flop_0 ' $(MECO_SELFTEST_ROUTE)/group_8.txt \
	    || { echo "$@: FAIL, group 8's mapping could not be made"; exit 1; }
	@$(MECO_ENV) FLOW_OUT=$(MECO_SELFTEST_ROUTE) MECO_MAPPING=$(MECO_SELFTEST_ROUTE)/group_8.txt \
	    MECO_BASE_DEF=$(MECO_FLOW)/meco_base.def $(PNR) -log $(MECO_SELFTEST_ROUTE)/logs/meco_1_change.log \
	    flow/meco_1_change.tcl > /dev/null 2>&1 || { echo "$@: FAIL, group 8's mapping was refused"; \
	    tail -n 5 $(MECO_SELFTEST_ROUTE)/logs/meco_1_change.log; exit 1; }
	@status=0; $(MECO_ENV) FLOW_OUT=$(MECO_SELFTEST_ROUTE) MECO_MAPPING=$(MECO_SELFTEST_ROUTE)/group_8.txt MECO_ROUND=1 \
	    MECO_ROUTE_IN=$(MECO_SELFTEST_ROUTE)/meco_1_change.def MECO_ROUTE_OUT=$(MECO_SELFTEST_ROUTE)/meco_2_route_1.def \
	    $(PNR) -log $(MECO_SELFTEST_ROUTE)/logs/meco_2_route_1.log flow/meco_2_route.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    $(PYTHON) scripts/meco_wires.py hold $(MECO_SELFTEST_ROUTE)/meco_2_route_1.def $(MECO_SELFTEST_ROUTE)/meco_2_route_1_held.def; \
	    $(MECO_ENV) FLOW_OUT=$(MECO_SELFTEST_ROUTE) MECO_MAPPING=$(MECO_SELFTEST_ROUTE)/group_8.txt MECO_ROUND=2 \
	        MECO_ROUTE_IN=$(MECO_SELFTEST_ROUTE)/meco_2_route_1_held.def MECO_ROUTE_OUT=$(MECO_SELFTEST_ROUTE)/meco_2_route_2.def \
	        $(PNR) -log $(MECO_SELFTEST_ROUTE)/logs/meco_2_route_2.log flow/meco_2_route.tcl > /dev/null 2>&1 || status=$$?; \
	fi; \
	grep -h 'router violations\|antenna violations' $(MECO_SELFTEST_ROUTE)/logs/meco_2_route_*.log || true; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, DETECTED in group 8 routed without a violation"; exit 1; fi; \
	grep -q 'router violations left' $(MECO_SELFTEST_ROUTE)/logs/meco_2_route_*.log \
	    || { echo "$@: FAIL, the route stopped without a router violation"; exit 1; }
	@echo "$@: DETECTED in group 8 stops the change's route on a router violation"

# ---------------------------------------------------------------------------
# Coverage and wiring after the change
# ---------------------------------------------------------------------------

# The groups that the mapping uses are taken as used, the cells beyond the
# reach of the groups left are a figure, and every other group must stay
# complete, unused and rightly wired.
MECO_USED_GROUPS = $(shell sed -n 's/^spare  *spare_\([0-9]*\)_.*/\1/p' $(MECO_MAPPING) | sort -un)
MECO_REPORTS     := $(BUILD)/checks-meco

.PHONY: meco-coverage meco-coverage-selftest meco-wires
meco-coverage:
	@mkdir -p $(MECO_REPORTS)
	$(PYTHON) scripts/spare_coverage.py $(MECO_FLOW)/final.def --used $(MECO_USED_GROUPS) --mapping $(MECO_MAPPING) \
	    --report $(MECO_REPORTS)/spare_coverage.rpt

meco-coverage-selftest:
	@mkdir -p $(MECO_REPORTS)
	$(PYTHON) scripts/spare_coverage.py --selftest $(MECO_FLOW)/final.def --used $(MECO_USED_GROUPS) \
	    --report $(MECO_REPORTS)/spare_coverage_selftest.rpt
	@sed -e 's/^spare  spare_1_flop_0 /spare  spare_0_flop_0 /' $(MECO_MAPPING) > $(MECO_REPORTS)/mapping_group_0.txt
	@if $(PYTHON) scripts/spare_coverage.py $(MECO_FLOW)/final.def --used $(MECO_USED_GROUPS) \
	    --mapping $(MECO_REPORTS)/mapping_group_0.txt > $(MECO_REPORTS)/mapping_group_0.log; then \
	    echo "$@: FAIL, a mapping that names a cell of unused group 0 passed"; exit 1; fi
	@grep 'spare_0_flop_0' $(MECO_REPORTS)/mapping_group_0.log
	@echo "$@: a mapping that names a cell of an unused group fails"

# The final DEF against release 1.4's, and the comparison seen to fail on a
# copy with one other net's wire moved
meco-wires:
	@mkdir -p $(MECO_REPORTS)
	$(PYTHON) scripts/meco_wires.py compare $(MECO_BASE) $(MECO_FLOW)/final.def $(MECO_FLOW)/meco_nets.txt \
	    --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_SRAMS) --frozen $(MECO_KEPT_LAYERS) | tee $(MECO_REPORTS)/meco_wires.rpt
	@awk '/^NETS /{ nets = 1 } nets && /^    - net2703 /{ moved = 1 } moved && /Metal3 \( 330240 39060 \)/ \
	    { sub(/330240 39060/, "330240 39480"); moved = 0 } { print }' $(MECO_FLOW)/final.def > $(MECO_REPORTS)/moved.def
	@if $(PYTHON) scripts/meco_wires.py compare $(MECO_BASE) $(MECO_REPORTS)/moved.def $(MECO_FLOW)/meco_nets.txt \
	    --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_SRAMS) --frozen $(MECO_KEPT_LAYERS) > $(MECO_REPORTS)/meco_wires_moved.rpt; then \
	    echo "meco-wires: FAIL, a moved wire of an unnamed net passed"; exit 1; fi
	@grep -h "FAIL" $(MECO_REPORTS)/meco_wires_moved.rpt | head -n 2

# ---------------------------------------------------------------------------
# Paths of the change
# ---------------------------------------------------------------------------

# Setup and hold into the three registers that the change loads, at each
# sign-off corner with sign-off's extraction of the run given.
MECO_PATHS_RUN ?= $(BUILD)/signoff/rdp_meco
MECO_PATHS_OUT ?= $(MECO_REPORTS)/paths
MECO_SPEF_slow    = $(MECO_PATHS_RUN)/parasitics/slow_1p08V_125C.spef
MECO_SPEF_typical = $(MECO_PATHS_RUN)/parasitics/typ_1p20V_25C.spef
MECO_SPEF_fast    = $(MECO_PATHS_RUN)/parasitics/fast_1p32V_m40C.spef
MECO_TYPICAL_LIBS := $(foreach cell,$(LIB_SRAMS),$(LIBERTY_DIR)/$(cell)_typ_1p20V_25C.lib)

.PHONY: meco-paths
meco-paths: $(MECO_TYPICAL_LIBS)
	@mkdir -p $(MECO_PATHS_OUT)
	@for corner in slow typical fast; do \
	    case $$corner in slow) spef=$(MECO_SPEF_slow);; typical) spef=$(MECO_SPEF_typical);; fast) spef=$(MECO_SPEF_fast);; esac; \
	    test -r $$spef || { echo "meco-paths: no extraction $$spef"; exit 1; }; \
	    rm -f $(MECO_PATHS_OUT)/meco_paths_$${corner}_full.rpt; \
	    FLOW_OUT=$(MECO_FLOW) FLOW_SDC=$(MECO_SDC) MECO_CORNER=$$corner MECO_SPEF=$$spef MECO_PATHS_OUT=$(MECO_PATHS_OUT) \
	        $(PNR) -log $(MECO_PATHS_OUT)/$$corner.log flow/report_meco_paths.tcl > /dev/null 2>&1 \
	        || { tail -20 $(MECO_PATHS_OUT)/$$corner.log; exit 1; }; \
	    grep -h "^meco_paths" $(MECO_PATHS_OUT)/$$corner.log; done

# The masks: release 1.5's GDS against release 1.4's, layer by layer, with
# Metal1 to Metal4 and Via1 to Via3 alone allowed to differ, and the check
# seen to fail on a box added on Activ and on Metal5.
MECO_MAY_CHANGE := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

.PHONY: meco-masks
meco-masks: $(MECO_FLOW)/rdp.gds
	@mkdir -p $(MECO_REPORTS)
	$(PYTHON) scripts/compare_masks.py $(SPARE_FLOW)/rdp.gds $(MECO_FLOW)/rdp.gds --names $(PLATFORM_DIR)/sg13g2.lyp \
	    --may-change $(MECO_MAY_CHANGE) --selftest | tee $(MECO_REPORTS)/masks.rpt; exit $${PIPESTATUS[0]}

# Release 1.5's timing models against release 1.4's, arc by arc: the same
# pins and arcs must stand in both, and the largest value changes are
# reported. The self-test gives the first arc of s_axil_rdata[4] another
# related pin, which must fail.
MECO_LIBERTY_SELFTEST := $(MECO_REPORTS)/liberty_selftest

.PHONY: meco-liberty
meco-liberty: $(MECO_VIEWS)/rdp_slow.lib $(MECO_VIEWS)/rdp_fast.lib $(SPARE_VIEWS)/rdp_slow.lib $(SPARE_VIEWS)/rdp_fast.lib
	@mkdir -p $(MECO_LIBERTY_SELFTEST)
	@for corner in slow fast; do \
	    $(PYTHON) scripts/compare_liberty_arcs.py $(SPARE_VIEWS)/rdp_$$corner.lib $(MECO_VIEWS)/rdp_$$corner.lib \
	        --report $(MECO_REPORTS)/liberty_$$corner.rpt > /dev/null || { cat $(MECO_REPORTS)/liberty_$$corner.rpt; exit 1; }; \
	    sed -n '/^pins\|^  arc s_axil_arvalid .*fall_constraint\|^compare/p' $(MECO_REPORTS)/liberty_$$corner.rpt | sed "s/^/$$corner: /"; \
	done
	@sed -e '/pin("s_axil_rdata\[4\]")/,/related_pin/ s/related_pin : "axi_clk"/related_pin : "core_clk"/' \
	    $(MECO_VIEWS)/rdp_slow.lib > $(MECO_LIBERTY_SELFTEST)/rdp_slow_bad.lib
	@cmp -s $(MECO_VIEWS)/rdp_slow.lib $(MECO_LIBERTY_SELFTEST)/rdp_slow_bad.lib \
	    && { echo "$@: FAIL, the self-test's copy is not changed"; exit 1; } || true
	@if $(PYTHON) scripts/compare_liberty_arcs.py $(SPARE_VIEWS)/rdp_slow.lib $(MECO_LIBERTY_SELFTEST)/rdp_slow_bad.lib \
	    --report $(MECO_LIBERTY_SELFTEST)/bad.rpt > /dev/null; then \
	    echo "$@: FAIL, an arc with another related pin passed"; exit 1; fi
	@grep '^MISMATCH' $(MECO_LIBERTY_SELFTEST)/bad.rpt
	@echo "$@: PASS, the same pins and arcs at both corners, and a changed arc fails"

# Worst setup and hold through the five nets that the change taps, on
# release 1.4 and on release 1.5, each with the flow's own extraction
.PHONY: meco-taps
meco-taps:
	@mkdir -p $(MECO_REPORTS)
	@for release in spare meco; do for corner in slow fast; do \
	    flow=$(BUILD)/$$release/flow; \
	    FLOW_OUT=$$flow FLOW_SDC=$(MECO_SDC) MECO_CORNER=$$corner MECO_SPEF=$$flow/final_$$corner.spef \
	        $(PNR) -log $(MECO_REPORTS)/taps_$${release}_$$corner.log flow/report_meco_taps.tcl > /dev/null 2>&1 \
	        || { tail -20 $(MECO_REPORTS)/taps_$${release}_$$corner.log; exit 1; }; \
	    sed -n "s/^meco_taps /$$release /p" $(MECO_REPORTS)/taps_$${release}_$$corner.log; done; done | tee $(MECO_REPORTS)/taps.rpt

# The groups left and the groups used, over release 1.5's layout
.PHONY: meco-picture
meco-picture: $(MECO_DIR)/img/meco_groups.png

$(MECO_DIR)/img/meco_groups.png: $(MECO_FLOW)/final.def scripts/draw_spare_groups.py $(MECO_MAPPING)
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_spare_groups.py $< $@ --used $(MECO_USED_GROUPS)
