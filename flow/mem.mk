# ----------------------------------------------------------------------------
# mem.mk : memory derivative of release 1.6, release 1.7
# ----------------------------------------------------------------------------

# Release 1.6's function with the sample store on four SRAM macros: pair 0
# on two 512x64 macros for beats 0 to 511, pair 1 on two 64x64 macros for
# beats 512 to 543. Its RTL is release 1.5's patched sources with one patch
# of its own, synthesized and implemented anew in a die of 2,100 x 880 um,
# in a build folder of its own.
MEM_DIR        := $(BUILD)/mem
MEM_SRC        := $(MEM_DIR)/src
MEM_FLOW       ?= $(MEM_DIR)/flow
MEM_VIEWS      := $(MEM_DIR)/views
MEM_PATCH      := mem/store.patch
MEM_DESIGN     := mem/design.json
MEM_SDC        := constraints/rdp_mem_func.sdc
MEM_SHIFT_SDC  := constraints/rdp_mem_shift.sdc
MEM_SOURCES    := mem/sources.sha256
MEM_DIGEST_1_6 := mem/release_1_6.sha256
MEM_SPARE_PLAN := mem/spare_plan.txt
MEM_NETLIST    := $(MEM_DIR)/synth/rdp.v
MEM_RTL_FILES   = $(addprefix $(MEM_SRC)/,$(shell sed -e 's://.*::' $(MEM_SRC)/rtl/files.f 2>/dev/null))

# Macros: the two new sample macro types and release 1.6's sum SRAMs
MEM_SRAMS     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MEM_LIB_SLOW  := $(LIB_CELLS_SLOW) $(foreach cell,$(MEM_SRAMS),$(LIBERTY_DIR)/$(cell)_slow_1p08V_125C.lib)
MEM_LIB_FAST  := $(LIB_CELLS_FAST) $(foreach cell,$(MEM_SRAMS),$(LIBERTY_DIR)/$(cell)_fast_1p32V_m55C.lib)
MEM_LEF_SRAMS := $(foreach cell,$(MEM_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef)

# The placer's density follows from the free area of the band, and the
# utilization band from the measured areas (floorplan record).
MEM_FLOW_VARS := FLOW_OUT=$(MEM_FLOW) FLOW_NETLIST=$(MEM_NETLIST) FLOW_SDC=$(MEM_SDC) \
                 FLOW_SHIFT_SDC=$(MEM_SHIFT_SDC) VIEWS_OUT=$(MEM_VIEWS) \
                 FLOW_SRAMS="$(MEM_SRAMS)" \
                 FLOW_GATE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1" \
                 FLOW_SPARE_TCL=flow/spare_place.tcl FLOW_KEEP_TIES="spare_*_tie_*" \
                 FLOW_DIE_SIZE="2100 880" FLOW_PLAN_TCL=flow/mem_plan.tcl FLOW_PLACE_DENSITY=0.65 \
                 FLOW_SPARE_SETTINGS=flow/mem_spare.tcl FLOW_SPARE_PLAN=$(MEM_SPARE_PLAN) FLOW_RESET_CROSSING=1 FLOW_M5_OFFSET_ROWS=5 \
                 FLOW_CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
                 CHECK_FAULTS="swap_pins:south_order flip_macro:macros cell_in_halo:keep_outs bypass_latch:scan_chains shrink_core:utilization"

MEM_LAYOUT := $(MAKE) --no-print-directory $(MEM_FLOW_VARS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 1.5's patched RTL, model, cases and bench, with the derivative's
# one patch over the sample store and its two new wrappers. The patch
# removes the 256x64 wrapper, which nothing instantiates any more.
$(MEM_SRC)/applied: $(MECO_SRC)/applied $(MEM_PATCH)
	rm -rf $(MEM_SRC)
	mkdir -p $(MEM_SRC)
	cp -r $(MECO_SRC)/rtl $(MECO_SRC)/model $(MECO_SRC)/tb $(MECO_SRC)/tests $(MEM_SRC)/
	patch -s -p1 -E -d $(MEM_SRC) < $(MEM_PATCH)
	touch $@

# The derivative's files must equal the recorded digests: release 1.5's
# model, cases and bench, and its RTL with the patch. The model's bytecode,
# which Python writes beside it, is not a source.
MEM_SOURCE_FILES = $(sort $(filter-out %.log %/applied %.pyc,$(shell find $(MEM_SRC) -type f 2>/dev/null)))

# $(call mem_same_sources,DIGESTS)
define mem_same_sources
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "mem: the sources differ from the recorded ones in $(1)"; exit 1; }
	@test "$$(grep -c ' $(MEM_SRC)/' $(1))" = "$$(find $(MEM_SRC) -type f ! -name '*.log' ! -name applied ! -name '*.pyc' | wc -l)" \
	    || { echo "mem: $(MEM_SRC) holds files that $(1) does not list"; exit 1; }
endef

$(MEM_DIR)/sources.same: $(MEM_SRC)/applied $(MEM_SOURCES) $(MEM_DESIGN)
	@mkdir -p $(@D)
	$(call mem_same_sources,$(MEM_SOURCES))
	touch $@

# Writes the digests from the present sources, for a change of the patch
# alone.
.PHONY: mem-sources-record
mem-sources-record: $(MEM_SRC)/applied
	sha256sum $(MEM_SOURCE_FILES) $(MEM_PATCH) > $(MEM_SOURCES)

# ---------------------------------------------------------------------------
# Design file and constraints
# ---------------------------------------------------------------------------

# The derivative's constraints below their banner are release 1.6's.
$(MEM_DIR)/design.same: $(MEM_SDC) $(MEM_SHIFT_SDC) $(COMPACT_SDC) $(COMPACT_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call spare_same_constraints,$(MEM_SDC),$(COMPACT_SDC))
	$(call spare_same_constraints,$(MEM_SHIFT_SDC),$(COMPACT_SHIFT_SDC))
	touch $@

.PHONY: mem-design mem-source
mem-source: $(MEM_DIR)/sources.same
mem-design: $(MEM_DIR)/design.same $(MEM_DIR)/sources.same

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

MEM_READY := $(MEM_DIR)/sources.same $(MEM_DIR)/design.same $(MEM_NETLIST)

.PHONY: mem-floorplan mem-place mem-cts mem-global-route mem-route mem-views mem-images
.PHONY: mem-classes mem-paths
mem-floorplan: $(MEM_READY)
	$(MEM_LAYOUT) flow-power

mem-place: $(MEM_READY)
	$(MEM_LAYOUT) flow-place

mem-cts: $(MEM_READY)
	$(MEM_LAYOUT) flow-cts-repair

mem-global-route: $(MEM_READY)
	$(MEM_LAYOUT) flow-global-route

mem-route: $(MEM_READY)
	$(MEM_LAYOUT) flow-route

mem-views: mem-route
	$(MEM_LAYOUT) views

mem-images: mem-route
	$(MEM_LAYOUT) flow-images

# ---------------------------------------------------------------------------
# Read channel exits and routing use
# ---------------------------------------------------------------------------

# Nets that leave the read channel at each end, by the pair whose cells
# they reach, on release 1.6's global route and on the derivative's. The
# landing registers are flattened to one bus, 128 bits a pair.
MEM_REPORTS := $(BUILD)/checks-mem

MEM_GROUPS_COMMON := --group 'ports=^PIN$$' --group 'write_data=u_sample_store\.din' \
                     --group 'read_data=u_sample_store\.(read_data|read_pair)'
MEM_GROUPS_1_6 := $(MEM_GROUPS_COMMON) \
    --group 'pair_0=u_sample_store\.(pair\[0\]|landing\[([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\])' \
    --group 'pair_1=u_sample_store\.(pair\[1\]|landing\[(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5])\])' \
    --group 'pair_2=u_sample_store\.(pair\[2\]|landing\[(25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])\])'
MEM_GROUPS := $(MEM_GROUPS_COMMON) \
    --group 'pair_0=u_sample_store\.(pair\[0\]|landing\[([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\])' \
    --group 'pair_1=u_sample_store\.(pair\[1\]|landing\[(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5])\])'

MEM_DEMAND_LEFS := $(addprefix --lef ,$(LEF_TECH) $(LEF_CELLS) $(MEM_LEF_SRAMS))

.PHONY: mem-channel-exits-1-6 mem-channel-demand
mem-channel-exits-1-6:
	@mkdir -p $(MEM_REPORTS)
	$(PYTHON) scripts/channel_demand.py compact/route_regions.txt --guide $(COMPACT_FLOW)/9_global_route.guide \
	    --guide-def $(COMPACT_FLOW)/9_global_route.def $(DEMAND_LEFS) $(MEM_GROUPS_1_6) \
	    --nets $(MEM_REPORTS)/channel_exits_1_6.nets > $(MEM_REPORTS)/channel_exits_1_6.txt
	@sed -n '/^Leaving nets by guides/,/^Vertical/p' $(MEM_REPORTS)/channel_exits_1_6.txt

mem-channel-demand:
	@mkdir -p $(MEM_REPORTS)
	$(PYTHON) scripts/channel_demand.py mem/route_regions.txt --guide $(MEM_FLOW)/9_global_route.guide \
	    --guide-def $(MEM_FLOW)/9_global_route.def $(MEM_DEMAND_LEFS) $(MEM_GROUPS) \
	    --log $(MEM_FLOW)/logs/9_global_route.log --congestion $(MEM_FLOW)/reports/9_global_route.congestion.rpt \
	    --nets $(MEM_REPORTS)/channel_demand.nets > $(MEM_REPORTS)/channel_demand.txt
	@sed -n '/^Leaving nets by guides/,$$p' $(MEM_REPORTS)/channel_demand.txt

# Any flow target with the derivative's settings, such as mem-do-check-floorplan
mem-do-%:
	$(MEM_LAYOUT) $*

# Reports on the derivative's layout, which never rebuild it
MEM_SPEF_slow ?= $(MEM_FLOW)/final_slow.spef
MEM_SPEF_fast ?= $(MEM_FLOW)/final_fast.spef

MEM_CLASSES_STAGE ?= final

mem-classes:
	$(MEM_LAYOUT) classes CLASSES_STAGE=$(MEM_CLASSES_STAGE) CLASSES_OUT=$(MEM_REPORTS)/classes_$(MEM_CLASSES_STAGE) \
	    $(if $(filter final,$(MEM_CLASSES_STAGE)),CLASSES_SPEF_slow=$(MEM_SPEF_slow) CLASSES_SPEF_fast=$(MEM_SPEF_fast))

mem-paths:
	$(MEM_LAYOUT) critical-paths CRITICAL_OUT=$(MEM_REPORTS)/critical CRITICAL_SPEF=$(MEM_SPEF_slow)
	$(MEM_LAYOUT) port-paths PORT_PATHS_OUT=$(MEM_REPORTS)/port_paths PORT_PATHS_SPEF=$(MEM_SPEF_slow)

# ---------------------------------------------------------------------------
# Spare coverage and map
# ---------------------------------------------------------------------------

# Release 1.6's rules, a spare flip-flop of its own clock near every
# flip-flop, and a delay cell in every group of the plan, on the placed
# design in CI and on the final layout at sign-off.
MEM_COVERAGE_DEF ?= $(MEM_FLOW)/final.def

.PHONY: mem-spare-coverage mem-spare-coverage-selftest mem-map mem-picture
mem-spare-coverage:
	@mkdir -p $(MEM_REPORTS)
	$(PYTHON) scripts/spare_coverage.py $(MEM_COVERAGE_DEF) --plan $(MEM_SPARE_PLAN) \
	    --report $(MEM_REPORTS)/spare_coverage.rpt

mem-spare-coverage-selftest:
	@mkdir -p $(MEM_REPORTS)
	$(PYTHON) scripts/spare_coverage.py --selftest $(MEM_COVERAGE_DEF) --plan $(MEM_SPARE_PLAN) \
	    --report $(MEM_REPORTS)/spare_coverage_selftest.rpt

mem-map: $(MEM_VIEWS)/rdp_spare_map.txt

$(MEM_VIEWS)/rdp_spare_map.txt: $(MEM_FLOW)/final.odb flow/write_spare_map.tcl
	@mkdir -p $(@D)
	FLOW_OUT=$(MEM_FLOW) FLOW_SRAMS="$(MEM_SRAMS)" SPARE_MAP=$@ \
	    $(PNR) -log $(MEM_FLOW)/logs/spare_map.log flow/write_spare_map.tcl > /dev/null 2>&1 \
	    || { tail -20 $(MEM_FLOW)/logs/spare_map.log; rm -f $@; exit 1; }
	@grep -h "^spare map: " $(MEM_FLOW)/logs/spare_map.log

mem-picture: $(MEM_DIR)/img/spare_groups.png

$(MEM_DIR)/img/spare_groups.png: $(MEM_FLOW)/final.def scripts/draw_spare_groups.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_spare_groups.py $< $@

all: mem-views

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# Release 1.6 is rebuilt as make builds it, which checks releases 1.0 to
# 1.5 on the way, and its final DEF and netlist must match the recorded
# digests. The sign-off and release targets run it, so that CI does not
# route releases 1.3 to 1.6.
# $(call mem_release_1_6,DIGESTS)
define mem_release_1_6
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "mem: release 1.6 does not rebuild to the digests of $(1)"; exit 1; }
endef

.PHONY: mem-released mem-check-released-1-6
mem-released: compact-released compact-route
	$(call mem_release_1_6,$(MEM_DIGEST_1_6))

MEM_CHECK_1_6 ?= $(MEM_DIGEST_1_6)
mem-check-released-1-6:
	$(call mem_release_1_6,$(MEM_CHECK_1_6))

# ---------------------------------------------------------------------------
# Self-tests of the derivative's make checks
# ---------------------------------------------------------------------------

# A changed source file, a wrong digest of release 1.6 and a constraint
# file that differs from release 1.6's must each fail.
MEM_SELFTEST := $(MEM_DIR)/selftest

.PHONY: mem-selftest mem-selftest-1-6 mem-check-sources mem-check-constraints
mem-selftest: $(MEM_DIR)/sources.same
	@rm -rf $(MEM_SELFTEST) && mkdir -p $(MEM_SELFTEST)
	@for file in $(MEM_SRC)/rtl/rdp_sample_store.sv $(MEM_SRC)/model/rdp_model.py; do \
	    name=$$(basename $$file); \
	    awk -v file="$$file" -v copy="$(MEM_SELFTEST)/$$name" '$$2 == file { $$2 = copy } { print $$1 "  " $$2 }' \
	        $(MEM_SOURCES) > $(MEM_SELFTEST)/sources_$$name.sha256; \
	    { cat $$file; echo "// changed"; } > $(MEM_SELFTEST)/$$name; \
	    if $(MAKE) --no-print-directory -s mem-check-sources MEM_CHECK_SOURCES=$(MEM_SELFTEST)/sources_$$name.sha256 \
	        > $(MEM_SELFTEST)/sources_$$name.log 2>&1; then echo "mem-selftest: a changed $$name passed"; exit 1; fi; \
	done
	@sed -e 's/-period 7.500 /-period 7.400 /' $(MEM_SDC) > $(MEM_SELFTEST)/rdp_mem_func.sdc
	@if $(MAKE) --no-print-directory -s mem-check-constraints MEM_CHECK_SDC=$(MEM_SELFTEST)/rdp_mem_func.sdc \
	        > $(MEM_SELFTEST)/constraints.log 2>&1; then echo "mem-selftest: a changed constraint file passed"; exit 1; fi
	@grep -h "^mem: \|^spare: " $(MEM_SELFTEST)/*.log
	@echo "mem-selftest: each check fails its bad input"

mem-selftest-1-6:
	@mkdir -p $(MEM_SELFTEST)
	@for line in 1 2; do \
	    sed -e "$${line}s/^./0/; $${line}s/^00/11/" $(MEM_DIGEST_1_6) > $(MEM_SELFTEST)/release_1_6_$$line.sha256; \
	    if $(MAKE) --no-print-directory -s mem-check-released-1-6 MEM_CHECK_1_6=$(MEM_SELFTEST)/release_1_6_$$line.sha256 \
	        > $(MEM_SELFTEST)/digest_1_6_$$line.log 2>&1; then echo "mem-selftest: a wrong 1.6 digest on line $$line passed"; exit 1; fi; \
	done
	@grep -h "^mem: " $(MEM_SELFTEST)/digest_1_6_*.log
	@echo "mem-selftest-1-6: each wrong digest of release 1.6 fails"

MEM_CHECK_SOURCES ?= $(MEM_SOURCES)
MEM_CHECK_SDC     ?= $(MEM_SDC)

mem-check-sources:
	@sha256sum --check --quiet --strict $(MEM_CHECK_SOURCES) \
	    || { echo "mem: the sources differ from the recorded ones in $(MEM_CHECK_SOURCES)"; exit 1; }

mem-check-constraints:
	$(call spare_same_constraints,$(MEM_CHECK_SDC),$(COMPACT_SDC))

# ---------------------------------------------------------------------------
# Memory choice
# ---------------------------------------------------------------------------

# The kit's Liberty and LEF figures of the sample and sum SRAMs, then the
# reader's own self-test on a Liberty without the read arc and a LEF
# without SIZE.
.PHONY: mem-memories
mem-memories:
	@mkdir -p $(MEM_REPORTS)
	$(PYTHON) scripts/sram_figures.py --platform $(PLATFORM_DIR) > $(MEM_REPORTS)/memories.txt
	@cat $(MEM_REPORTS)/memories.txt
	$(PYTHON) scripts/sram_figures.py --platform $(PLATFORM_DIR) --selftest --scratch $(MEM_REPORTS)/memories_selftest

# Free rows and placed cells of the band under row 2's halo, on the placed,
# repaired and routed layouts
MEM_BAND_TOP := 517.36

.PHONY: mem-band
mem-band:
	@mkdir -p $(MEM_REPORTS)
	@for stage in 6_detail_place 8_cts_repair final; do \
	    env FLOW_OUT=$(MEM_FLOW) FLOW_THREADS=4 FLOW_SRAMS="$(MEM_SRAMS)" BAND_DEF=$(MEM_FLOW)/$$stage.def BAND_TOP=$(MEM_BAND_TOP) \
	        $(OPENROAD) flow/report_band.tcl > $(MEM_REPORTS)/band_$$stage.log 2>&1 \
	        || { tail -5 $(MEM_REPORTS)/band_$$stage.log; exit 1; }; \
	    grep -h "^band " $(MEM_REPORTS)/band_$$stage.log; done
