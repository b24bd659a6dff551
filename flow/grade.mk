# ----------------------------------------------------------------------------
# grade.mk : 160 MHz speed grade of release 1.1
# ----------------------------------------------------------------------------

# The grade is release 1.1's function, implemented anew for 6.25 ns from
# synthesis to GDS with the stages of flow.mk, in a build folder of its own.
# Its sources are the detection-flag copy of eco.mk and, where the grade
# needs one, a patch of its own on rtl/ alone.
GRADE           := 160
GRADE_CONFIG    := rdp_$(GRADE)
GRADE_DIR       := $(BUILD)/grade$(GRADE)
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW      := $(GRADE_DIR)/flow
GRADE_VIEWS     := $(GRADE_DIR)/views
GRADE_SDC       := constraints/rdp_$(GRADE)_func.sdc
GRADE_SHIFT_SDC := constraints/rdp_$(GRADE)_shift.sdc
GRADE_PATCH     := $(wildcard grade/$(GRADE)/rtl.patch)
GRADE_DESIGN    := grade/$(GRADE)/design.json
GRADE_DIGESTS   := grade/$(GRADE)/release_1_1.sha256

GRADE_FLOW_VARS := FLOW_OUT=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_SYNTH_DIR)/rdp.v FLOW_SDC=$(GRADE_SDC) \
                   FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEWS_OUT=$(GRADE_VIEWS) FLOW_HOLD_PORT_NETS=1 \
                   FLOW_RESET_CROSSING=1 FLOW_INPUT_HOLD_MARGIN=0.08

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# No grade stage starts unless releases 1.0 and 1.1 rebuild to the final
# DEF and netlist of their records, so that a change to a shared script or
# setting cannot move them unnoticed.
# $(call grade_released,DIGESTS_1_0,DIGESTS_1_1)
define grade_released
	@test "$$(sha256sum < $(FLOW_OUT)/final.def | cut -d ' ' -f 1)" = "$$(cut -d ' ' -f 1 $(1))" \
	    || { echo "grade: $(FLOW_OUT)/final.def is not release 1.0's layout of $(1)"; exit 1; }
	@sha256sum --check --quiet --strict $(2) \
	    || { echo "grade: release 1.1 does not rebuild to the digests of $(2)"; exit 1; }
endef

$(GRADE_DIR)/released.same: $(FLOW_OUT)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v \
                            $(ECO_BASE_DIGEST) $(GRADE_DIGESTS)
	@mkdir -p $(@D)
	$(call grade_released,$(ECO_BASE_DIGEST),$(GRADE_DIGESTS))
	touch $@

.PHONY: grade-released
grade-released: $(GRADE_DIR)/released.same

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# A grade patch may change the RTL alone. The bench, model and cases stay
# release 1.1's and are read from the detection-flag copy.
# $(call grade_patch_scope,PATCH)
define grade_patch_scope
	@awk '/^(---|\+\+\+) / { name = $$2; sub(/^[ab]\//, "", name); \
	        if (name != "/dev/null" && (name !~ /^rtl\// || name ~ /\.\./)) { print "grade: $(1) changes " name ", outside rtl/"; bad = 1 } } \
	     END { exit bad }' $(1)
endef

$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_PATCH)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	$(if $(GRADE_PATCH),$(call grade_patch_scope,$(GRADE_PATCH)))
	$(if $(GRADE_PATCH),patch -s -p1 -d $(GRADE_SRC) < $(GRADE_PATCH))
	touch $@

.PHONY: grade-source
grade-source: $(GRADE_SRC)/applied

# ---------------------------------------------------------------------------
# Design file
# ---------------------------------------------------------------------------

# The grade runs release 1.1's bench exactly: the same files, cases, runs
# and workload.
# $(call grade_same_bench,DESIGN)
define grade_same_bench
	@$(PYTHON) -c 'import json, sys; \
	    grade = json.load(open(sys.argv[1]))["bench"]; released = json.load(open(sys.argv[2]))["bench"]; \
	    sys.exit(0 if grade == released else "grade: the bench of " + sys.argv[1] + " differs from release 1.1\x27s")' \
	    $(1) eco/$(ECO_NAME)/design.json
endef

$(GRADE_DIR)/bench.same: $(GRADE_DESIGN) eco/$(ECO_NAME)/design.json
	@mkdir -p $(@D)
	$(call grade_same_bench,$(GRADE_DESIGN))
	touch $@

.PHONY: grade-design
grade-design: $(GRADE_DIR)/bench.same grade-source eco-source

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stages of flow.mk run in a second make with the grade's netlist,
# constraints and folders.
GRADE_LAYOUT := $(MAKE) --no-print-directory $(GRADE_FLOW_VARS)

.PHONY: grade-place grade-global-route grade-route grade-views grade-images grade-classes grade-paths
grade-place: $(GRADE_DIR)/released.same $(GRADE_SYNTH_DIR)/rdp.v
	$(GRADE_LAYOUT) flow-place

grade-global-route: $(GRADE_DIR)/released.same $(GRADE_SYNTH_DIR)/rdp.v
	$(GRADE_LAYOUT) flow-global-route

grade-route: $(GRADE_DIR)/released.same $(GRADE_SYNTH_DIR)/rdp.v
	$(GRADE_LAYOUT) flow-route

grade-views: grade-route
	$(GRADE_LAYOUT) views

grade-images: grade-route
	$(GRADE_LAYOUT) flow-images

# Reports on the grade's layout, which never rebuild it. The extraction of
# a sign-off run is given as GRADE_SPEF_slow and GRADE_SPEF_fast, or else
# the flow's own is read.
GRADE_SPEF_slow ?= $(GRADE_FLOW)/final_slow.spef
GRADE_SPEF_fast ?= $(GRADE_FLOW)/final_fast.spef
GRADE_REPORTS   ?= $(BUILD)/checks-grade

GRADE_CLASSES_STAGE ?= final

grade-classes:
	$(GRADE_LAYOUT) classes CLASSES_STAGE=$(GRADE_CLASSES_STAGE) CLASSES_OUT=$(GRADE_REPORTS)/classes_$(GRADE_CLASSES_STAGE) \
	    $(if $(filter final,$(GRADE_CLASSES_STAGE)),CLASSES_SPEF_slow=$(GRADE_SPEF_slow) CLASSES_SPEF_fast=$(GRADE_SPEF_fast))

grade-paths:
	$(GRADE_LAYOUT) critical-paths CRITICAL_OUT=$(GRADE_REPORTS)/critical CRITICAL_SPEF=$(GRADE_SPEF_slow)
	$(GRADE_LAYOUT) port-paths PORT_PATHS_OUT=$(GRADE_REPORTS)/port_paths PORT_PATHS_SPEF=$(GRADE_SPEF_slow)

# Picture of the routed grade, 800 pixels wide, as runs/img/grade160_final.png
# holds it
.PHONY: grade-picture
grade-picture: $(GRADE_DIR)/img/final.png

$(GRADE_DIR)/img/final.png: $(GRADE_FLOW)/final.def flow/save_image.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_GRID=0 FLOW_IMAGE_WIDTH=800 \
	    $(OPENROAD) flow/save_image.tcl > $(@D)/final.log 2>&1

# ---------------------------------------------------------------------------
# Self-tests of the grade's make checks
# ---------------------------------------------------------------------------

# Each check must fail on a bad input: a wrong digest of either release, a
# patch with a hunk outside rtl/, and a design file without one of release
# 1.1's runs.
GRADE_SELFTEST := $(GRADE_DIR)/selftest

.PHONY: grade-selftest
grade-selftest: $(GRADE_DIR)/released.same
	@rm -rf $(GRADE_SELFTEST) && mkdir -p $(GRADE_SELFTEST)
	@sed -e '1s/^./0/; 1s/^00/11/' $(ECO_BASE_DIGEST) > $(GRADE_SELFTEST)/base_def.sha256
	@sed -e '1s/^./0/; 1s/^00/11/' $(GRADE_DIGESTS) > $(GRADE_SELFTEST)/release_1_1.sha256
	@if $(MAKE) --no-print-directory -s grade-check-released GRADE_CHECK_1_0=$(GRADE_SELFTEST)/base_def.sha256 \
	        > $(GRADE_SELFTEST)/digest_1_0.log 2>&1; then echo "grade-selftest: a wrong 1.0 digest passed"; exit 1; fi
	@if $(MAKE) --no-print-directory -s grade-check-released GRADE_CHECK_1_1=$(GRADE_SELFTEST)/release_1_1.sha256 \
	        > $(GRADE_SELFTEST)/digest_1_1.log 2>&1; then echo "grade-selftest: a wrong 1.1 digest passed"; exit 1; fi
	@printf '%s\n' '--- a/tb/rdp_tb.sv' '+++ b/tb/rdp_tb.sv' '@@ -1 +1 @@' '-a' '+b' > $(GRADE_SELFTEST)/bench.patch
	@if $(MAKE) --no-print-directory -s grade-check-patch GRADE_CHECK_PATCH=$(GRADE_SELFTEST)/bench.patch \
	        > $(GRADE_SELFTEST)/patch.log 2>&1; then echo "grade-selftest: a bench hunk passed"; exit 1; fi
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "+test=threshold" not in run]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(GRADE_DESIGN) $(GRADE_SELFTEST)/design.json
	@if $(MAKE) --no-print-directory -s grade-check-design GRADE_CHECK_DESIGN=$(GRADE_SELFTEST)/design.json \
	        > $(GRADE_SELFTEST)/design.log 2>&1; then echo "grade-selftest: a design file without threshold passed"; exit 1; fi
	@grep -h "^grade: " $(GRADE_SELFTEST)/*.log
	@echo "grade-selftest: each check fails its bad input"

# The checks alone, on the files given
GRADE_CHECK_1_0    ?= $(ECO_BASE_DIGEST)
GRADE_CHECK_1_1    ?= $(GRADE_DIGESTS)
GRADE_CHECK_PATCH  ?= $(GRADE_PATCH)
GRADE_CHECK_DESIGN ?= $(GRADE_DESIGN)

.PHONY: grade-check-released grade-check-patch grade-check-design
grade-check-released:
	$(call grade_released,$(GRADE_CHECK_1_0),$(GRADE_CHECK_1_1))

grade-check-patch:
	$(if $(GRADE_CHECK_PATCH),$(call grade_patch_scope,$(GRADE_CHECK_PATCH)),@echo "grade: no patch")

grade-check-design:
	$(call grade_same_bench,$(GRADE_CHECK_DESIGN))
all: grade-views
