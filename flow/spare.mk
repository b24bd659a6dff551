# ----------------------------------------------------------------------------
# spare.mk : spare-cell base of release 1.3
# ----------------------------------------------------------------------------

# The base is release 1.3 implemented anew from its synthesized netlist,
# with spare cell groups placed before global placement, in a build folder
# of its own.
SPARE_DIR          := $(BUILD)/spare
SPARE_FLOW         := $(SPARE_DIR)/flow
SPARE_VIEWS        := $(SPARE_DIR)/views
SPARE_SDC          := constraints/rdp_spare_func.sdc
SPARE_SHIFT_SDC    := constraints/rdp_spare_shift.sdc
SPARE_DESIGN       := $(LP_DESIGN)
SPARE_DIGESTS_1_3  := spare/release_1_3.sha256
SPARE_NETLIST      := $(LP_SYNTH_DIR)/rdp.v

SPARE_FLOW_VARS := FLOW_OUT=$(SPARE_FLOW) FLOW_NETLIST=$(SPARE_NETLIST) FLOW_SDC=$(SPARE_SDC) \
                   FLOW_SHIFT_SDC=$(SPARE_SHIFT_SDC) VIEWS_OUT=$(SPARE_VIEWS) \
                   FLOW_GATE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1" \
                   FLOW_SPARE_TCL=flow/spare_place.tcl FLOW_KEEP_TIES="spare_*_tie_*"

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# No stage of the base starts unless releases 1.0 and 1.1 rebuild to their
# digests, as for release 1.3, and release 1.3's synthesized netlist and
# final DEF to theirs. Release 1.2 is checked by the sign-off and release
# targets alone, so that CI does not route the grade.
# $(call spare_release_1_3,DIGESTS)
define spare_release_1_3
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "spare: release 1.3 does not rebuild to the digests of $(1)"; exit 1; }
endef

# Release 1.3 is routed first, which reruns only stages whose inputs
# changed.
$(SPARE_DIR)/released.same: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory lp-route
	$(call spare_release_1_3,$(SPARE_DIGESTS_1_3))
	touch $@

.PHONY: spare-released
spare-released: $(SPARE_DIR)/released.same

# ---------------------------------------------------------------------------
# Design file and constraints
# ---------------------------------------------------------------------------

# The base runs release 1.3's design file, whose bench is release 1.1's,
# and its constraints below their banner are release 1.3's.
# $(call spare_same_constraints,SPARE_SDC,RELEASED_SDC)
define spare_same_constraints
	@cmp -s <(tail -n +8 $(1)) <(tail -n +8 $(2)) \
	    || { echo "spare: $(1) differs from $(2) below its banner"; exit 1; }
endef

$(SPARE_DIR)/design.same: $(SPARE_DESIGN) eco/$(ECO_NAME)/design.json $(SPARE_SDC) $(SPARE_SHIFT_SDC) \
                          $(LP_SDC) $(LP_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call grade_same_bench,$(SPARE_DESIGN))
	$(call spare_same_constraints,$(SPARE_SDC),$(LP_SDC))
	$(call spare_same_constraints,$(SPARE_SHIFT_SDC),$(LP_SHIFT_SDC))
	touch $@

.PHONY: spare-design
spare-design: $(SPARE_DIR)/design.same lp-design

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

SPARE_LAYOUT := $(MAKE) --no-print-directory $(SPARE_FLOW_VARS)

.PHONY: spare-place spare-cts spare-global-route spare-route spare-views spare-images spare-classes spare-paths
spare-place: $(SPARE_DIR)/released.same $(SPARE_DIR)/design.same
	$(SPARE_LAYOUT) flow-place

spare-cts: $(SPARE_DIR)/released.same $(SPARE_DIR)/design.same
	$(SPARE_LAYOUT) flow-cts-repair

spare-global-route: $(SPARE_DIR)/released.same $(SPARE_DIR)/design.same
	$(SPARE_LAYOUT) flow-global-route

spare-route: $(SPARE_DIR)/released.same $(SPARE_DIR)/design.same
	$(SPARE_LAYOUT) flow-route

spare-views: spare-route
	$(SPARE_LAYOUT) views

spare-images: spare-route
	$(SPARE_LAYOUT) flow-images

# Reports on the base's layout, which never rebuild it
SPARE_SPEF_slow ?= $(SPARE_FLOW)/final_slow.spef
SPARE_SPEF_fast ?= $(SPARE_FLOW)/final_fast.spef
SPARE_REPORTS   ?= $(BUILD)/checks-spare

SPARE_CLASSES_STAGE ?= final

spare-classes:
	$(SPARE_LAYOUT) classes CLASSES_STAGE=$(SPARE_CLASSES_STAGE) CLASSES_OUT=$(SPARE_REPORTS)/classes_$(SPARE_CLASSES_STAGE) \
	    $(if $(filter final,$(SPARE_CLASSES_STAGE)),CLASSES_SPEF_slow=$(SPARE_SPEF_slow) CLASSES_SPEF_fast=$(SPARE_SPEF_fast))

spare-paths:
	$(SPARE_LAYOUT) critical-paths CRITICAL_OUT=$(SPARE_REPORTS)/critical CRITICAL_SPEF=$(SPARE_SPEF_slow)
	$(SPARE_LAYOUT) port-paths PORT_PATHS_OUT=$(SPARE_REPORTS)/port_paths PORT_PATHS_SPEF=$(SPARE_SPEF_slow)

# ---------------------------------------------------------------------------
# Spare coverage and map
# ---------------------------------------------------------------------------

# Every cell but fill lies within 200 um of a complete group. The check
# runs on the placed design in CI and on the final layout at sign-off.
SPARE_COVERAGE_DEF ?= $(SPARE_FLOW)/final.def

.PHONY: spare-coverage spare-coverage-selftest spare-map
spare-coverage:
	@mkdir -p $(SPARE_REPORTS)
	$(PYTHON) scripts/spare_coverage.py $(SPARE_COVERAGE_DEF) --report $(SPARE_REPORTS)/spare_coverage.rpt

spare-coverage-selftest:
	@mkdir -p $(SPARE_REPORTS)
	$(PYTHON) scripts/spare_coverage.py --selftest $(SPARE_COVERAGE_DEF) --report $(SPARE_REPORTS)/spare_coverage_selftest.rpt

# The spare map is written from the final database beside the views.
spare-map: $(SPARE_VIEWS)/rdp_spare_map.txt

$(SPARE_VIEWS)/rdp_spare_map.txt: $(SPARE_FLOW)/final.odb flow/write_spare_map.tcl
	@mkdir -p $(@D)
	FLOW_OUT=$(SPARE_FLOW) SPARE_MAP=$@ $(PNR) -log $(SPARE_FLOW)/logs/spare_map.log flow/write_spare_map.tcl > /dev/null 2>&1 \
	    || { tail -20 $(SPARE_FLOW)/logs/spare_map.log; rm -f $@; exit 1; }
	@grep -h "^spare map: " $(SPARE_FLOW)/logs/spare_map.log

# Picture of the routed base with the groups marked, as
# runs/img/spare_groups.png holds it
.PHONY: spare-picture
spare-picture: $(SPARE_DIR)/img/spare_groups.png

$(SPARE_DIR)/img/spare_groups.png: $(SPARE_FLOW)/final.def scripts/draw_spare_groups.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_spare_groups.py $< $@

# ---------------------------------------------------------------------------
# Self-tests of the base's make checks
# ---------------------------------------------------------------------------

# Each check must fail on a bad input: a wrong digest of release 1.3's
# netlist and of its final DEF, and a constraint file that differs from
# release 1.3's. The digest checks of releases 1.0 to 1.2 are release
# 1.3's, with their own self-tests.
SPARE_SELFTEST := $(SPARE_DIR)/selftest

.PHONY: spare-selftest spare-check-constraints spare-check-released-1-3
spare-selftest: $(SPARE_DIR)/released.same
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@for line in 1 2; do \
	    sed -e "$${line}s/^./0/; $${line}s/^00/11/" $(SPARE_DIGESTS_1_3) > $(SPARE_SELFTEST)/release_1_3_$$line.sha256; \
	    if $(MAKE) --no-print-directory -s spare-check-released-1-3 SPARE_CHECK_1_3=$(SPARE_SELFTEST)/release_1_3_$$line.sha256 \
	        > $(SPARE_SELFTEST)/digest_1_3_$$line.log 2>&1; then echo "spare-selftest: a wrong 1.3 digest on line $$line passed"; exit 1; fi; \
	done
	@sed -e 's/-period 7.500 /-period 7.400 /' $(SPARE_SDC) > $(SPARE_SELFTEST)/rdp_spare_func.sdc
	@if $(MAKE) --no-print-directory -s spare-check-constraints SPARE_CHECK_SDC=$(SPARE_SELFTEST)/rdp_spare_func.sdc \
	        > $(SPARE_SELFTEST)/constraints.log 2>&1; then echo "spare-selftest: a changed constraint file passed"; exit 1; fi
	@grep -h "^spare: " $(SPARE_SELFTEST)/*.log
	@echo "spare-selftest: each check fails its bad input"

SPARE_CHECK_SDC ?= $(SPARE_SDC)
SPARE_CHECK_1_3 ?= $(SPARE_DIGESTS_1_3)

spare-check-constraints:
	$(call spare_same_constraints,$(SPARE_CHECK_SDC),$(LP_SDC))

spare-check-released-1-3:
	$(call spare_release_1_3,$(SPARE_CHECK_1_3))

all: spare-views
