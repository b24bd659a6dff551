# ----------------------------------------------------------------------------
# compact.mk : compact derivative of release 1.5, release 1.6
# ----------------------------------------------------------------------------

# Release 1.5's function in a 2,100 x 1,000 um die, implemented anew from
# the patched sources that make builds for release 1.5, with a spare-cell
# base of its own, in a build folder of its own.
COMPACT_DIR        := $(BUILD)/compact
COMPACT_FLOW       := $(COMPACT_DIR)/flow
COMPACT_VIEWS      := $(COMPACT_DIR)/views
COMPACT_SDC        := constraints/rdp_compact_func.sdc
COMPACT_SHIFT_SDC  := constraints/rdp_compact_shift.sdc
COMPACT_DESIGN     := $(MECO_DESIGN)
COMPACT_SOURCES    := compact/sources.sha256
COMPACT_DIGEST_1_5 := compact/release_1_5.sha256
COMPACT_SPARE_PLAN := compact/spare_plan.txt
COMPACT_NETLIST    := $(MECO_SYNTH_DIR)/rdp.v
COMPACT_RTL_FILES   = $(MECO_RTL_FILES)

# The placer's density follows from the free area of the band (floorplan
# record), and the utilization band from the areas of the specification.
COMPACT_FLOW_VARS := FLOW_OUT=$(COMPACT_FLOW) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(COMPACT_SDC) \
                     FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) VIEWS_OUT=$(COMPACT_VIEWS) \
                     FLOW_GATE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1" \
                     FLOW_SPARE_TCL=flow/spare_place.tcl FLOW_KEEP_TIES="spare_*_tie_*" \
                     FLOW_DIE_SIZE="2100 1000" FLOW_PLAN_TCL=flow/compact_plan.tcl FLOW_PLACE_DENSITY=0.65 \
                     FLOW_SPARE_SETTINGS=flow/compact_spare.tcl FLOW_SPARE_PLAN=$(COMPACT_SPARE_PLAN) FLOW_RESET_CROSSING=1 \
                     CHECK_FAULTS="swap_pins:south_order flip_macro:macros cell_in_halo:keep_outs bypass_latch:scan_chains shrink_core:utilization"

COMPACT_LAYOUT := $(MAKE) --no-print-directory $(COMPACT_FLOW_VARS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The derivative is built from release 1.5's patched RTL, model, cases and
# bench as make builds them, and their digests must equal the recorded ones.
# The model's bytecode, which Python writes beside it, is not a source.
COMPACT_SOURCE_FILES = $(sort $(filter-out %.log %/applied %.pyc,$(shell find $(MECO_SRC) -type f 2>/dev/null)))

# $(call compact_same_sources,DIGESTS)
define compact_same_sources
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "compact: the sources differ from release 1.5's in $(1)"; exit 1; }
	@test "$$(grep -c ' $(MECO_SRC)/' $(1))" = "$$(find $(MECO_SRC) -type f ! -name '*.log' ! -name applied ! -name '*.pyc' | wc -l)" \
	    || { echo "compact: $(MECO_SRC) holds files that $(1) does not list"; exit 1; }
endef

$(COMPACT_DIR)/sources.same: $(MECO_SRC)/applied $(COMPACT_SOURCES) $(MECO_DESIGN)
	@mkdir -p $(@D)
	$(call compact_same_sources,$(COMPACT_SOURCES))
	touch $@

# Writes the digests from the present sources, for a change of release 1.5
# alone.
.PHONY: compact-sources-record
compact-sources-record: $(MECO_SRC)/applied
	sha256sum $(COMPACT_SOURCE_FILES) $(MECO_DESIGN) lp/bench/rdp_lp_gates.sv > $(COMPACT_SOURCES)

# ---------------------------------------------------------------------------
# Design file and constraints
# ---------------------------------------------------------------------------

# The derivative runs release 1.5's design file and bench, and its
# constraints below their banner are release 1.5's.
$(COMPACT_DIR)/design.same: $(COMPACT_SDC) $(COMPACT_SHIFT_SDC) $(MECO_SDC) $(MECO_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call spare_same_constraints,$(COMPACT_SDC),$(MECO_SDC))
	$(call spare_same_constraints,$(COMPACT_SHIFT_SDC),$(MECO_SHIFT_SDC))
	touch $@

.PHONY: compact-design compact-source
compact-source: $(COMPACT_DIR)/sources.same
compact-design: $(COMPACT_DIR)/design.same $(COMPACT_DIR)/sources.same meco-design

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# Release 1.5 is rebuilt as make builds it, which checks releases 1.0 to
# 1.4 on the way, and its final DEF and netlist must match the recorded
# digests. The sign-off and release targets run it, so that CI does not
# route releases 1.3 to 1.5.
# $(call compact_release_1_5,DIGESTS)
define compact_release_1_5
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "compact: release 1.5 does not rebuild to the digests of $(1)"; exit 1; }
endef

.PHONY: compact-released compact-check-released-1-5
compact-released: meco-flow
	$(call compact_release_1_5,$(COMPACT_DIGEST_1_5))

COMPACT_CHECK_1_5 ?= $(COMPACT_DIGEST_1_5)
compact-check-released-1-5:
	$(call compact_release_1_5,$(COMPACT_CHECK_1_5))

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

COMPACT_READY := $(COMPACT_DIR)/sources.same $(COMPACT_DIR)/design.same $(COMPACT_NETLIST)

.PHONY: compact-floorplan compact-place compact-cts compact-global-route compact-route compact-views compact-images
.PHONY: compact-classes compact-paths
compact-floorplan: $(COMPACT_READY)
	$(COMPACT_LAYOUT) flow-power

compact-place: $(COMPACT_READY)
	$(COMPACT_LAYOUT) flow-place

compact-cts: $(COMPACT_READY)
	$(COMPACT_LAYOUT) flow-cts-repair

compact-global-route: $(COMPACT_READY)
	$(COMPACT_LAYOUT) flow-global-route

compact-route: $(COMPACT_READY)
	$(COMPACT_LAYOUT) flow-route

compact-views: compact-route
	$(COMPACT_LAYOUT) views

compact-images: compact-route
	$(COMPACT_LAYOUT) flow-images

# Reports on the derivative's layout, which never rebuild it
COMPACT_SPEF_slow ?= $(COMPACT_FLOW)/final_slow.spef
COMPACT_SPEF_fast ?= $(COMPACT_FLOW)/final_fast.spef
COMPACT_REPORTS   ?= $(BUILD)/checks-compact

COMPACT_CLASSES_STAGE ?= final

compact-classes:
	$(COMPACT_LAYOUT) classes CLASSES_STAGE=$(COMPACT_CLASSES_STAGE) CLASSES_OUT=$(COMPACT_REPORTS)/classes_$(COMPACT_CLASSES_STAGE) \
	    $(if $(filter final,$(COMPACT_CLASSES_STAGE)),CLASSES_SPEF_slow=$(COMPACT_SPEF_slow) CLASSES_SPEF_fast=$(COMPACT_SPEF_fast))

compact-paths:
	$(COMPACT_LAYOUT) critical-paths CRITICAL_OUT=$(COMPACT_REPORTS)/critical CRITICAL_SPEF=$(COMPACT_SPEF_slow)
	$(COMPACT_LAYOUT) port-paths PORT_PATHS_OUT=$(COMPACT_REPORTS)/port_paths PORT_PATHS_SPEF=$(COMPACT_SPEF_slow)

# ---------------------------------------------------------------------------
# Spare coverage and map
# ---------------------------------------------------------------------------

# The base's rule, a spare flip-flop of its own clock near every
# flip-flop, and a delay cell in every group of the plan, on the placed
# design in CI and on the final layout at sign-off.
COMPACT_COVERAGE_DEF ?= $(COMPACT_FLOW)/final.def

.PHONY: compact-coverage compact-coverage-selftest compact-map compact-picture
compact-coverage:
	@mkdir -p $(COMPACT_REPORTS)
	$(PYTHON) scripts/spare_coverage.py $(COMPACT_COVERAGE_DEF) --plan $(COMPACT_SPARE_PLAN) \
	    --report $(COMPACT_REPORTS)/spare_coverage.rpt

compact-coverage-selftest:
	@mkdir -p $(COMPACT_REPORTS)
	$(PYTHON) scripts/spare_coverage.py --selftest $(COMPACT_COVERAGE_DEF) --plan $(COMPACT_SPARE_PLAN) \
	    --report $(COMPACT_REPORTS)/spare_coverage_selftest.rpt

compact-map: $(COMPACT_VIEWS)/rdp_spare_map.txt

$(COMPACT_VIEWS)/rdp_spare_map.txt: $(COMPACT_FLOW)/final.odb flow/write_spare_map.tcl
	@mkdir -p $(@D)
	FLOW_OUT=$(COMPACT_FLOW) SPARE_MAP=$@ $(PNR) -log $(COMPACT_FLOW)/logs/spare_map.log flow/write_spare_map.tcl > /dev/null 2>&1 \
	    || { tail -20 $(COMPACT_FLOW)/logs/spare_map.log; rm -f $@; exit 1; }
	@grep -h "^spare map: " $(COMPACT_FLOW)/logs/spare_map.log

compact-picture: $(COMPACT_DIR)/img/spare_groups.png

$(COMPACT_DIR)/img/spare_groups.png: $(COMPACT_FLOW)/final.def scripts/draw_spare_groups.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_spare_groups.py $< $@

# ---------------------------------------------------------------------------
# Self-tests of the derivative's make checks
# ---------------------------------------------------------------------------

# A changed source file, a wrong digest of release 1.5 and a constraint
# file that differs from release 1.5's must each fail.
COMPACT_SELFTEST := $(COMPACT_DIR)/selftest

.PHONY: compact-selftest compact-selftest-1-5 compact-check-sources compact-check-constraints
compact-selftest: $(COMPACT_DIR)/sources.same
	@rm -rf $(COMPACT_SELFTEST) && mkdir -p $(COMPACT_SELFTEST)
	@first=$$(awk 'NR == 1 { print $$2 }' $(COMPACT_SOURCES)); \
	awk -v file="$$first" '$$2 == file { $$2 = "$(COMPACT_SELFTEST)/changed" } { print $$1 "  " $$2 }' $(COMPACT_SOURCES) \
	    > $(COMPACT_SELFTEST)/sources.sha256; \
	{ cat $$first; echo "// changed"; } > $(COMPACT_SELFTEST)/changed
	@if $(MAKE) --no-print-directory -s compact-check-sources COMPACT_CHECK_SOURCES=$(COMPACT_SELFTEST)/sources.sha256 \
	        > $(COMPACT_SELFTEST)/sources.log 2>&1; then echo "compact-selftest: a changed source file passed"; exit 1; fi
	@sed -e 's/-period 7.500 /-period 7.400 /' $(COMPACT_SDC) > $(COMPACT_SELFTEST)/rdp_compact_func.sdc
	@if $(MAKE) --no-print-directory -s compact-check-constraints COMPACT_CHECK_SDC=$(COMPACT_SELFTEST)/rdp_compact_func.sdc \
	        > $(COMPACT_SELFTEST)/constraints.log 2>&1; then echo "compact-selftest: a changed constraint file passed"; exit 1; fi
	@grep -h "^compact: " $(COMPACT_SELFTEST)/*.log
	@echo "compact-selftest: each check fails its bad input"

compact-selftest-1-5:
	@mkdir -p $(COMPACT_SELFTEST)
	@for line in 1 2; do \
	    sed -e "$${line}s/^./0/; $${line}s/^00/11/" $(COMPACT_DIGEST_1_5) > $(COMPACT_SELFTEST)/release_1_5_$$line.sha256; \
	    if $(MAKE) --no-print-directory -s compact-check-released-1-5 COMPACT_CHECK_1_5=$(COMPACT_SELFTEST)/release_1_5_$$line.sha256 \
	        > $(COMPACT_SELFTEST)/digest_1_5_$$line.log 2>&1; then echo "compact-selftest: a wrong 1.5 digest on line $$line passed"; exit 1; fi; \
	done
	@grep -h "^compact: " $(COMPACT_SELFTEST)/digest_1_5_*.log
	@echo "compact-selftest-1-5: each wrong digest of release 1.5 fails"

COMPACT_CHECK_SOURCES ?= $(COMPACT_SOURCES)
COMPACT_CHECK_SDC     ?= $(COMPACT_SDC)

compact-check-sources:
	@sha256sum --check --quiet --strict $(COMPACT_CHECK_SOURCES) \
	    || { echo "compact: the sources differ from release 1.5's in $(COMPACT_CHECK_SOURCES)"; exit 1; }

compact-check-constraints:
	$(call spare_same_constraints,$(COMPACT_CHECK_SDC),$(MECO_SDC))

all: compact-views

# ---------------------------------------------------------------------------
# Read channel demand and routing use
# ---------------------------------------------------------------------------

# Nets that leave the read channel at each end, the vertical tracks there,
# routing use by region and overflow by place, from the global routes of
# the derivative and of release 1.5 (release 1.4's global route).
DEMAND_LEFS := $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach cell,$(FLOW_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef))

# $(call channel_demand,REGIONS,FLOW,ROUTED_DEF,REPORT)
define channel_demand
	@mkdir -p $(dir $(4))
	$(PYTHON) scripts/channel_demand.py $(1) --guide $(2)/9_global_route.guide --guide-def $(2)/9_global_route.def \
	    $(if $(3),--routed-def $(3)) $(DEMAND_LEFS) --log $(2)/logs/9_global_route.log \
	    --congestion $(2)/reports/9_global_route.congestion.rpt --nets $(basename $(4)).nets > $(4)
	@sed -n '/^Global-route overflow/,$$p' $(4)
endef

.PHONY: compact-channel-demand compact-channel-demand-1-5
compact-channel-demand:
	$(call channel_demand,compact/route_regions.txt,$(COMPACT_FLOW),,$(COMPACT_REPORTS)/channel_demand.txt)

compact-channel-demand-1-5:
	$(call channel_demand,compact/route_regions_1_5.txt,$(SPARE_FLOW),$(MECO_FLOW)/final.def,$(COMPACT_REPORTS)/channel_demand_1_5.txt)
