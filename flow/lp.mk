# ----------------------------------------------------------------------------
# lp.mk : low-power derivative of release 1.1
# ----------------------------------------------------------------------------

# The derivative is release 1.1's function at release 1.1's clocks, with
# register groups gated by clock gates of their own. It is implemented anew
# from synthesis to GDS with the stages of flow.mk, in a build folder of its
# own. Its sources are the detection-flag copy of eco.mk and the power
# patch, which changes rtl/ alone.
LP_DIR          := $(BUILD)/lp
LP_SRC          := $(LP_DIR)/src
LP_SYNTH_DIR    := $(LP_DIR)/synth
LP_FLOW         := $(LP_DIR)/flow
LP_VIEWS        := $(LP_DIR)/views
LP_SDC          := constraints/rdp_lp_func.sdc
LP_SHIFT_SDC    := constraints/rdp_lp_shift.sdc
LP_PATCH        := lp/rtl.patch
LP_DESIGN       := lp/design.json
LP_DIGESTS_1_2  := lp/release_1_2.sha256

# The patched copy's files, in the order of the design file
LP_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)

# The new gates stand inside the unit gates' subtrees, so they move to the
# centre of their loads first.
LP_FLOW_VARS := FLOW_OUT=$(LP_FLOW) FLOW_NETLIST=$(LP_SYNTH_DIR)/rdp.v FLOW_SDC=$(LP_SDC) \
                FLOW_SHIFT_SDC=$(LP_SHIFT_SDC) VIEWS_OUT=$(LP_VIEWS) \
                FLOW_GATE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1"

# ---------------------------------------------------------------------------
# Released databases
# ---------------------------------------------------------------------------

# No stage of the derivative starts unless releases 1.0 and 1.1 rebuild to
# the digests of their records. Release 1.2 is checked by the sign-off and
# release targets alone, so that CI does not route the grade.
$(LP_DIR)/released.same: $(FLOW_OUT)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v \
                         $(ECO_BASE_DIGEST) $(GRADE_DIGESTS)
	@mkdir -p $(@D)
	$(call grade_released,$(ECO_BASE_DIGEST),$(GRADE_DIGESTS))
	touch $@

# $(call lp_release_1_2,DIGESTS)
define lp_release_1_2
	@sha256sum --check --quiet --strict $(1) \
	    || { echo "lp: release 1.2 does not rebuild to the digests of $(1)"; exit 1; }
endef

.PHONY: lp-released lp-released-1-2
lp-released: $(LP_DIR)/released.same

lp-released-1-2: grade-route
	$(call lp_release_1_2,$(LP_DIGESTS_1_2))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The power patch may change the RTL alone. The bench, model and cases stay
# release 1.1's and are read from the detection-flag copy.
$(LP_SRC)/applied: $(ECO_SRC)/applied $(LP_PATCH)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	$(call grade_patch_scope,$(LP_PATCH))
	patch -s -p1 -d $(LP_SRC) < $(LP_PATCH)
	@test "$$(sed -e 's://.*::' $(LP_SRC)/rtl/files.f | xargs)" = "$(patsubst $(LP_SRC)/%,%,$(LP_RTL_FILES))" \
	    || { echo "lp: the patched rtl/files.f and $(LP_DESIGN) list different files"; exit 1; }
	touch $@

.PHONY: lp-source
lp-source: $(LP_SRC)/applied

# ---------------------------------------------------------------------------
# Design file and constraints
# ---------------------------------------------------------------------------

# The derivative runs release 1.1's bench exactly, and its constraints
# below their banner are release 1.1's.
# The derivative's file holds the banner and a note of four lines above
# release 1.1's body.
# $(call lp_same_constraints,LP_SDC,RELEASED_SDC)
define lp_same_constraints
	@cmp -s <(tail -n +8 $(1)) <(tail -n +4 $(2)) \
	    || { echo "lp: $(1) differs from $(2) below its banner"; exit 1; }
endef

$(LP_DIR)/design.same: $(LP_DESIGN) eco/$(ECO_NAME)/design.json $(LP_SDC) $(LP_SHIFT_SDC) \
                       constraints/rdp_func.sdc constraints/rdp_shift.sdc
	@mkdir -p $(@D)
	$(call grade_same_bench,$(LP_DESIGN))
	$(call lp_same_constraints,$(LP_SDC),constraints/rdp_func.sdc)
	$(call lp_same_constraints,$(LP_SHIFT_SDC),constraints/rdp_shift.sdc)
	touch $@

.PHONY: lp-design
lp-design: $(LP_DIR)/design.same lp-source eco-source

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stages of flow.mk run in a second make with the derivative's netlist,
# constraints, folders and gate cells.
LP_LAYOUT := $(MAKE) --no-print-directory $(LP_FLOW_VARS)

.PHONY: lp-place lp-cts lp-global-route lp-route lp-views lp-images lp-classes lp-paths
lp-place: $(LP_DIR)/released.same $(LP_DIR)/design.same $(LP_SYNTH_DIR)/rdp.v
	$(LP_LAYOUT) flow-place

lp-cts: $(LP_DIR)/released.same $(LP_DIR)/design.same $(LP_SYNTH_DIR)/rdp.v
	$(LP_LAYOUT) flow-cts-repair

lp-global-route: $(LP_DIR)/released.same $(LP_DIR)/design.same $(LP_SYNTH_DIR)/rdp.v
	$(LP_LAYOUT) flow-global-route

lp-route: $(LP_DIR)/released.same $(LP_DIR)/design.same $(LP_SYNTH_DIR)/rdp.v
	$(LP_LAYOUT) flow-route

lp-views: lp-route
	$(LP_LAYOUT) views

lp-images: lp-route
	$(LP_LAYOUT) flow-images

# Reports on the derivative's layout, which never rebuild it. The
# extraction of a sign-off run is given as LP_SPEF_slow and LP_SPEF_fast,
# or else the flow's own is read.
LP_SPEF_slow ?= $(LP_FLOW)/final_slow.spef
LP_SPEF_fast ?= $(LP_FLOW)/final_fast.spef
LP_REPORTS   ?= $(BUILD)/checks-lp

LP_CLASSES_STAGE ?= final

lp-classes:
	$(LP_LAYOUT) classes CLASSES_STAGE=$(LP_CLASSES_STAGE) CLASSES_OUT=$(LP_REPORTS)/classes_$(LP_CLASSES_STAGE) \
	    $(if $(filter final,$(LP_CLASSES_STAGE)),CLASSES_SPEF_slow=$(LP_SPEF_slow) CLASSES_SPEF_fast=$(LP_SPEF_fast))

lp-paths:
	$(LP_LAYOUT) critical-paths CRITICAL_OUT=$(LP_REPORTS)/critical CRITICAL_SPEF=$(LP_SPEF_slow)
	$(LP_LAYOUT) port-paths PORT_PATHS_OUT=$(LP_REPORTS)/port_paths PORT_PATHS_SPEF=$(LP_SPEF_slow)

# Picture of the routed derivative, 800 pixels wide, as runs/img/lp_final.png
# holds it
.PHONY: lp-picture
lp-picture: $(LP_DIR)/img/final.png

$(LP_DIR)/img/final.png: $(LP_FLOW)/final.def flow/save_image.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_GRID=0 FLOW_IMAGE_WIDTH=800 \
	    $(OPENROAD) flow/save_image.tcl > $(@D)/final.log 2>&1

# ---------------------------------------------------------------------------
# Self-tests of the derivative's make checks
# ---------------------------------------------------------------------------

# Each check must fail on a bad input: a wrong digest of each release, a
# patch with a hunk outside rtl/, a design file without one of release
# 1.1's runs, and a constraint file that differs from release 1.1's.
LP_SELFTEST := $(LP_DIR)/selftest

.PHONY: lp-selftest lp-selftest-1-2
lp-selftest: $(LP_DIR)/released.same
	@rm -rf $(LP_SELFTEST) && mkdir -p $(LP_SELFTEST)
	@sed -e '1s/^./0/; 1s/^00/11/' $(ECO_BASE_DIGEST) > $(LP_SELFTEST)/base_def.sha256
	@sed -e '1s/^./0/; 1s/^00/11/' $(GRADE_DIGESTS) > $(LP_SELFTEST)/release_1_1.sha256
	@if $(MAKE) --no-print-directory -s grade-check-released GRADE_CHECK_1_0=$(LP_SELFTEST)/base_def.sha256 \
	        > $(LP_SELFTEST)/digest_1_0.log 2>&1; then echo "lp-selftest: a wrong 1.0 digest passed"; exit 1; fi
	@if $(MAKE) --no-print-directory -s grade-check-released GRADE_CHECK_1_1=$(LP_SELFTEST)/release_1_1.sha256 \
	        > $(LP_SELFTEST)/digest_1_1.log 2>&1; then echo "lp-selftest: a wrong 1.1 digest passed"; exit 1; fi
	@{ cat $(LP_PATCH); printf '%s\n' '--- a/tb/rdp_tb.sv' '+++ b/tb/rdp_tb.sv' '@@ -1 +1 @@' '-a' '+b'; } > $(LP_SELFTEST)/bench.patch
	@if $(MAKE) --no-print-directory -s grade-check-patch GRADE_CHECK_PATCH=$(LP_SELFTEST)/bench.patch \
	        > $(LP_SELFTEST)/patch.log 2>&1; then echo "lp-selftest: a bench hunk passed"; exit 1; fi
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "+test=threshold" not in run]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(LP_DESIGN) $(LP_SELFTEST)/design.json
	@if $(MAKE) --no-print-directory -s grade-check-design GRADE_CHECK_DESIGN=$(LP_SELFTEST)/design.json \
	        > $(LP_SELFTEST)/design.log 2>&1; then echo "lp-selftest: a design file without threshold passed"; exit 1; fi
	@sed -e 's/-period 7.500 /-period 7.400 /' $(LP_SDC) > $(LP_SELFTEST)/rdp_lp_func.sdc
	@if $(MAKE) --no-print-directory -s lp-check-constraints LP_CHECK_SDC=$(LP_SELFTEST)/rdp_lp_func.sdc \
	        > $(LP_SELFTEST)/constraints.log 2>&1; then echo "lp-selftest: a changed constraint file passed"; exit 1; fi
	@grep -h "^grade: \|^lp: " $(LP_SELFTEST)/*.log
	@echo "lp-selftest: each check fails its bad input"

# The check of release 1.2's digests, which needs the grade routed, is
# tried by the sign-off and release targets.
lp-selftest-1-2:
	@mkdir -p $(LP_SELFTEST)
	@sed -e '1s/^./0/; 1s/^00/11/' $(LP_DIGESTS_1_2) > $(LP_SELFTEST)/release_1_2.sha256
	@if $(MAKE) --no-print-directory -s lp-check-released-1-2 LP_CHECK_1_2=$(LP_SELFTEST)/release_1_2.sha256 \
	        > $(LP_SELFTEST)/digest_1_2.log 2>&1; then echo "lp-selftest-1-2: a wrong 1.2 digest passed"; exit 1; fi
	@grep -h "^lp: " $(LP_SELFTEST)/digest_1_2.log
	@echo "lp-selftest-1-2: a wrong 1.2 digest fails"

# The checks alone, on the files given
LP_CHECK_SDC ?= $(LP_SDC)
LP_CHECK_1_2 ?= $(LP_DIGESTS_1_2)

.PHONY: lp-check-constraints lp-check-released-1-2
lp-check-constraints:
	$(call lp_same_constraints,$(LP_CHECK_SDC),constraints/rdp_func.sdc)

lp-check-released-1-2:
	$(call lp_release_1_2,$(LP_CHECK_1_2))
all: lp-views
