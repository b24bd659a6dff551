# ============================================================================
# Makefile : build and checks of the rdp block
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD    := build
THREADS  := 4
PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*::' $(RTL_LIST) 2>/dev/null)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when a hash changes, because a fresh checkout gives every file
# a new time while the build folder is kept.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

# Later stages add themselves as prerequisites of all in their own includes.
.PHONY: all
all: synth

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include flow/libraries.mk
include tools/synthesis.mk
include tools/equivalence.mk
-include tools/simulation.mk
-include tools/layout.mk
-include flow/flow.mk
-include flow/eco.mk
-include tools/eco.mk
-include flow/grade.mk
-include tools/grade.mk
-include flow/lp.mk
-include tools/lp.mk
-include flow/spare.mk
-include tools/spare.mk
-include flow/meco.mk
-include tools/meco.mk
-include tools/meco_synthesis.mk
-include flow/compact.mk
-include tools/compact.mk
-include flow/mem.mk
-include flow/released.mk
-include tools/mem.mk
-include tools/mem_bench.mk
-include tools/sram_power.mk
-include tools/lockstep.mk
-include tools/checks.mk
-include scripts/checks.mk
-include scripts/power.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

CASES_GENERATOR := model/make_cases.py

# The generator writes every case into tests/cases.
.PHONY: cases
cases:
	@if [ ! -f $(CASES_GENERATOR) ]; then echo "cases: $(CASES_GENERATOR) is missing"; exit 1; fi
	$(PYTHON) $(CASES_GENERATOR)

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/rdp.toml
SIGNOFF_DETECT := signoff/rdp_detect.toml
CHECK_GROUPS   := lock,design,bench,coverage,mutants

# Releases 1.0 and 1.1 are signed off, and the lock holds their RTL, bench
# and patch, so CI leaves their coverage and mutant runs to make signoff
# and make release and spends the time on the derivative's.
RELEASED_CHECK_GROUPS := lock,design,bench
CHECK_NETLIST  := $(BUILD)/flow/6_detail_place.v
CHECK_PLACED   := $(BUILD)/flow/6_detail_place.def

# A sign-off verdict other than PASS or PARTIAL fails the target, because
# --only runs leave the rest of the checks out on purpose.
# $(call signoff_verdict,LOG)
define signoff_verdict
	@tail -n 1 $(1) | grep -q '^SIGNOFF \(PASS\|PARTIAL\)' \
	    || { echo "check: $$(tail -n 1 $(1))"; exit 1; }
endef

.PHONY: check check-model check-function check-function-detect check-placed check-early
.PHONY: check-function-grade check-placed-grade check-early-grade
.PHONY: check-function-lp check-mutants-lp check-lockstep-lp check-placed-lp check-early-lp
.PHONY: check-function-spare check-placed-spare check-early-spare
.PHONY: check-function-meco check-mapping-meco
.PHONY: check-function-compact check-placed-compact check-early-compact
.PHONY: check-function-mem check-placed-mem check-early-mem

# The derivative's mutant run moved to make signoff and make release when
# the spare-cell base joined, the lockstep runs of releases 1.3 and 1.5
# when the compact derivative joined. When the memory derivative joined,
# the flows through placement, placed equivalence and early sign-off of
# releases 1.2, 1.3, 1.4 and 1.6, release 1.3's bench and coverage groups
# and the mapping self-test of release 1.5 moved there too, where each
# build target runs them; the lock and design groups of every release stay.
check: check-model check-function check-function-detect check-placed check-early \
       check-function-grade check-function-lp check-function-spare check-function-meco \
       check-function-compact \
       check-function-mem check-placed-mem check-early-mem
	@echo "check: 13 passed, 0 failed"

check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/rdp_model.py check tests/cases/*/

check-function:
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(RELEASED_CHECK_GROUPS) --out $(BUILD)/ci/function \
	    2>&1 | tee $(BUILD)/ci/function.log
	$(call signoff_verdict,$(BUILD)/ci/function.log)

# The same groups on release 1.1's patched copy, whose model and cases
# are checked when the patch is applied.
check-function-detect: eco-source
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_DETECT) --only $(RELEASED_CHECK_GROUPS) --out $(BUILD)/ci/function-detect \
	    2>&1 | tee $(BUILD)/ci/function-detect.log
	$(call signoff_verdict,$(BUILD)/ci/function-detect.log)

check-placed: flow-place
	$(MAKE) --no-print-directory equivalence NETLIST=$(CHECK_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest CHECK_DEF=$(CHECK_PLACED)

check-early: flow-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CHECK_PLACED) --out $(BUILD)/ci/early \
	    2>&1 | tee $(BUILD)/ci/early.log
	$(call signoff_verdict,$(BUILD)/ci/early.log)

# The 160 MHz grade. Without a patch of its own the grade runs release
# 1.1's RTL and bench, which check-function-detect runs, so CI leaves its
# bench to make signoff and make release, as it leaves coverage and mutants.
SIGNOFF_GRADE      := signoff/rdp_160.toml
GRADE_CHECK_GROUPS := $(if $(GRADE_PATCH),$(CHECK_GROUPS),lock,design)
GRADE_PLACED       := $(GRADE_FLOW)/6_detail_place

check-function-grade: grade-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_GRADE) --only $(GRADE_CHECK_GROUPS) --out $(BUILD)/ci/function-grade \
	    2>&1 | tee $(BUILD)/ci/function-grade.log
	$(call signoff_verdict,$(BUILD)/ci/function-grade.log)

check-placed-grade: grade-place grade-selftest
	$(MAKE) --no-print-directory grade-equivalence GRADE_EQ_NETLIST=$(GRADE_PLACED).v
	$(GRADE_LAYOUT) check-floorplan check-floorplan-selftest CHECK_DEF=$(GRADE_PLACED).def

check-early-grade: grade-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_GRADE) --early $(GRADE_PLACED).def --out $(BUILD)/ci/early-grade \
	    2>&1 | tee $(BUILD)/ci/early-grade.log
	$(call signoff_verdict,$(BUILD)/ci/early-grade.log)

# The low-power derivative. Its mutants are counted from a configuration
# without the pin checkers' extra bench, as a release counts them.
SIGNOFF_LP       := signoff/rdp_lp.toml
SIGNOFF_LP_BENCH := signoff/rdp_lp_bench.toml
LP_PLACED        := $(LP_FLOW)/6_detail_place

check-function-lp: lp-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_LP) --only lock,design --out $(BUILD)/ci/function-lp \
	    2>&1 | tee $(BUILD)/ci/function-lp.log
	$(call signoff_verdict,$(BUILD)/ci/function-lp.log)

check-mutants-lp: lp-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_LP_BENCH) --only mutants --out $(BUILD)/ci/mutants-lp \
	    2>&1 | tee $(BUILD)/ci/mutants-lp.log
	$(call signoff_verdict,$(BUILD)/ci/mutants-lp.log)

check-lockstep-lp: lp-design
	$(MAKE) --no-print-directory lp-lockstep lp-lockstep-selftest lp-gates lp-gates-selftest

check-placed-lp: lp-place lp-selftest
	$(MAKE) --no-print-directory lp-equivalence LP_EQ_NETLIST=$(LP_PLACED).v
	$(LP_LAYOUT) check-floorplan check-floorplan-selftest CHECK_DEF=$(LP_PLACED).def

check-early-lp: lp-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_LP) --early $(LP_PLACED).def --out $(BUILD)/ci/early-lp \
	    2>&1 | tee $(BUILD)/ci/early-lp.log
	$(call signoff_verdict,$(BUILD)/ci/early-lp.log)

# The spare-cell base. Its RTL, bench and design file are release 1.3's,
# whose bench, coverage and lockstep runs the derivative's checks make. The
# base's checks start from release 1.3 routed to its digests.
SIGNOFF_SPARE := signoff/rdp_spare.toml
SPARE_PLACED  := $(SPARE_FLOW)/6_detail_place

check-function-spare: spare-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_SPARE) --only lock,design --out $(BUILD)/ci/function-spare \
	    2>&1 | tee $(BUILD)/ci/function-spare.log
	$(call signoff_verdict,$(BUILD)/ci/function-spare.log)

check-placed-spare: spare-place spare-selftest
	$(MAKE) --no-print-directory spare-equivalence SPARE_EQ_NETLIST=$(SPARE_PLACED).v
	$(SPARE_LAYOUT) check-floorplan check-floorplan-selftest CHECK_DEF=$(SPARE_PLACED).def
	$(MAKE) --no-print-directory spare-coverage spare-coverage-selftest SPARE_COVERAGE_DEF=$(SPARE_PLACED).def \
	    SPARE_REPORTS=$(BUILD)/ci/spare

check-early-spare: spare-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_SPARE) --early $(SPARE_PLACED).def --out $(BUILD)/ci/early-spare \
	    2>&1 | tee $(BUILD)/ci/early-spare.log
	$(call signoff_verdict,$(BUILD)/ci/early-spare.log)

# The metal-only change. Its lockstep against release 1.4's RTL and the
# sign-off's bench group run in make signoff and make release, since its
# patched sources are held to release 1.5's by the compact derivative's
# digest check below. Its mapping script refuses bad mappings on release
# 1.4's placed layout, which holds the same spare cells and ties as the
# routed one. The layout itself needs releases 1.3 and 1.4 routed and is
# built by make signoff.
SIGNOFF_MECO := signoff/rdp_meco.toml

check-function-meco: meco-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_MECO) --only lock,design --out $(BUILD)/ci/function-meco \
	    2>&1 | tee $(BUILD)/ci/function-meco.log
	$(call signoff_verdict,$(BUILD)/ci/function-meco.log)

check-mapping-meco: spare-place
	$(MAKE) --no-print-directory meco-selftest-mapping MECO_SELFTEST_BASE=$(SPARE_PLACED).def

# The compact derivative. Its sources must equal release 1.5's patched ones
# by digest, which CI checks with its lock and design groups. Its flow
# through placement with the floorplan and spare coverage checks, the
# equivalence of its placed netlist and its early sign-off run in make
# signoff and make release. Its bench is release 1.5's, which the
# sign-off's bench group runs in make signoff.
SIGNOFF_COMPACT := signoff/rdp_compact.toml
COMPACT_PLACED  := $(COMPACT_FLOW)/6_detail_place

check-function-compact: compact-design
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_COMPACT) --only lock,design --out $(BUILD)/ci/function-compact \
	    2>&1 | tee $(BUILD)/ci/function-compact.log
	$(call signoff_verdict,$(BUILD)/ci/function-compact.log)

check-placed-compact: compact-place compact-selftest
	$(MAKE) --no-print-directory compact-equivalence COMPACT_EQ_NETLIST=$(COMPACT_PLACED).v
	$(COMPACT_LAYOUT) check-floorplan check-floorplan-selftest CHECK_DEF=$(COMPACT_PLACED).def
	$(MAKE) --no-print-directory compact-coverage compact-coverage-selftest COMPACT_COVERAGE_DEF=$(COMPACT_PLACED).def \
	    COMPACT_REPORTS=$(BUILD)/ci/compact

check-early-compact: compact-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_COMPACT) --early $(COMPACT_PLACED).def --out $(BUILD)/ci/early-compact \
	    2>&1 | tee $(BUILD)/ci/early-compact.log
	$(call signoff_verdict,$(BUILD)/ci/early-compact.log)

# The memory derivative. Its sources must equal release 1.5's patched ones
# with its own patch by digest. Its bench with its own checker copies on
# every run of sign-off's extra bench, built side by side, and the copies'
# pinned differences, the mutants of the changed RTL and their coverage run
# here, and its flow through placement with the floorplan and spare
# coverage checks and their self-tests. Sign-off's bench group, which
# builds the same runs one by one, and the lockstep against release 1.5's
# RTL and the locked checkers' run are in make signoff and make release.
SIGNOFF_MEM := signoff/rdp_mem.toml
MEM_PLACED  := $(MEM_FLOW)/6_detail_place

# CI runs alone, so the benches build with more jobs than beside other
# runs.
MEM_CI_JOBS ?= 14

check-function-mem: mem-design mem-selftest
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_MEM) --only lock,design --out $(BUILD)/ci/function-mem \
	    2>&1 | tee $(BUILD)/ci/function-mem.log
	$(call signoff_verdict,$(BUILD)/ci/function-mem.log)
	$(MAKE) --no-print-directory mem-bench-diff mem-bench-diff-selftest
	$(MAKE) --no-print-directory mem-bench mem-mutants mem-coverage MEM_SIM_JOBS=$(MEM_CI_JOBS)

check-placed-mem: mem-place
	$(MAKE) --no-print-directory mem-equivalence MEM_EQ_NETLIST=$(MEM_PLACED).v
	$(MEM_LAYOUT) check-floorplan check-floorplan-selftest CHECK_DEF=$(MEM_PLACED).def
	$(MAKE) --no-print-directory mem-spare-coverage mem-spare-coverage-selftest MEM_COVERAGE_DEF=$(MEM_PLACED).def \
	    MEM_REPORTS=$(BUILD)/ci/mem

check-early-mem: mem-place
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_MEM) --early $(MEM_PLACED).def --out $(BUILD)/ci/early-mem \
	    2>&1 | tee $(BUILD)/ci/early-mem.log
	$(call signoff_verdict,$(BUILD)/ci/early-mem.log)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# One whole run of the sign-off command in both modes at every corner, then
# the project's own checks on the same layout, the resets through set and
# clear arcs and the workload power with joint SRAM states of every release
# with the run's extraction and figures. A verdict other than PASS leaves
# the target failed, with each miss listed in signoff/pending.
SIGNOFF_OUT        := $(BUILD)/signoff/rdp
SIGNOFF_DETECT_OUT := $(BUILD)/signoff/rdp_detect
SIGNOFF_GRADE_OUT  := $(BUILD)/signoff/rdp_160
SIGNOFF_LP_OUT     := $(BUILD)/signoff/rdp_lp
SIGNOFF_SPARE_OUT  := $(BUILD)/signoff/rdp_spare
SIGNOFF_MECO_OUT   := $(BUILD)/signoff/rdp_meco
SIGNOFF_COMPACT_OUT := $(BUILD)/signoff/rdp_compact
SIGNOFF_MEM_OUT    := $(BUILD)/signoff/rdp_mem

# The project's own checks on the ECO's layout, netlists and chains
ECO_CHECKS := CHECKS_OUT=$(BUILD)/checks-detect SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt \
              XSTATE_NETLIST=$(ECO_DIR)/synth/rdp.v TARGETS_DEF=$(ECO_FLOW)/final.def \
              TARGETS_SPEF_slow=$(ECO_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(ECO_FLOW)/final_fast.spef \
              RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"

ECO_READ_BACK := VIEWS_DIR=$(ECO_VIEWS) CHECKS_OUT=$(BUILD)/checks-detect

# The same for the grade's layout
GRADE_CHECKS := CHECKS_OUT=$(BUILD)/checks-grade SCAN_NETLIST=$(GRADE_FLOW)/final.v SCAN_CHAINS=$(GRADE_FLOW)/scan_chains.txt \
                XSTATE_NETLIST=$(GRADE_SYNTH_DIR)/rdp.v TARGETS_DEF=$(GRADE_FLOW)/final.def \
                TARGETS_PLACED_DEF=$(GRADE_FLOW)/6_detail_place.def TARGETS_SDC=$(GRADE_SDC) \
                TARGETS_SPEF_slow=$(GRADE_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(GRADE_FLOW)/final_fast.spef \
                RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))"

GRADE_READ_BACK := VIEWS_DIR=$(GRADE_VIEWS) CHECKS_OUT=$(BUILD)/checks-grade \
                   READ_BACK_FLAGS="--func-sdc $(GRADE_SDC) --shift-sdc $(GRADE_SHIFT_SDC) --budget-section 12.1 --clock-section 12.1"

# The same for the derivative's layout
LP_CHECKS := CHECKS_OUT=$(BUILD)/checks-lp SCAN_NETLIST=$(LP_FLOW)/final.v SCAN_CHAINS=$(LP_FLOW)/scan_chains.txt \
             XSTATE_NETLIST=$(LP_SYNTH_DIR)/rdp.v TARGETS_DEF=$(LP_FLOW)/final.def \
             TARGETS_PLACED_DEF=$(LP_FLOW)/6_detail_place.def TARGETS_SDC=$(LP_SDC) \
             TARGETS_SPEF_slow=$(LP_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(LP_FLOW)/final_fast.spef \
             RTL_FILES="$(LP_RTL_FILES)" XSTATE_EXTRA="lp/bench/rdp_lp_gates.sv" XSTATE_PLUSARGS=+lp_gates_idle_ok

LP_READ_BACK := VIEWS_DIR=$(LP_VIEWS) CHECKS_OUT=$(BUILD)/checks-lp \
                READ_BACK_FLAGS="--func-sdc $(LP_SDC) --shift-sdc $(LP_SHIFT_SDC)"

# The same for the spare-cell base's layout
SPARE_CHECKS := CHECKS_OUT=$(BUILD)/checks-spare SCAN_NETLIST=$(SPARE_FLOW)/final.v SCAN_CHAINS=$(SPARE_FLOW)/scan_chains.txt \
                XSTATE_NETLIST=$(LP_SYNTH_DIR)/rdp.v TARGETS_DEF=$(SPARE_FLOW)/final.def \
                TARGETS_PLACED_DEF=$(SPARE_FLOW)/6_detail_place.def TARGETS_SDC=$(SPARE_SDC) \
                TARGETS_SPEF_slow=$(SPARE_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(SPARE_FLOW)/final_fast.spef \
                RTL_FILES="$(LP_RTL_FILES)" XSTATE_EXTRA="lp/bench/rdp_lp_gates.sv" XSTATE_PLUSARGS=+lp_gates_idle_ok
SPARE_READ_BACK := VIEWS_DIR=$(SPARE_VIEWS) CHECKS_OUT=$(BUILD)/checks-spare \
                   READ_BACK_FLAGS="--func-sdc $(SPARE_SDC) --shift-sdc $(SPARE_SHIFT_SDC)"

# The same for the metal-only change's layout. The scan shift run goes
# through release 1.5's chains, which are release 1.4's. The four-state
# run takes the final netlist, which alone holds the spare flip-flops that
# the change uses.
MECO_CHECKS := CHECKS_OUT=$(BUILD)/checks-meco SCAN_NETLIST=$(MECO_FLOW)/final.v SCAN_CHAINS=$(MECO_FLOW)/scan_chains.txt \
               XSTATE_NETLIST=$(MECO_FLOW)/final.v TARGETS_DEF=$(MECO_FLOW)/final.def \
               TARGETS_PLACED_DEF=$(SPARE_FLOW)/6_detail_place.def TARGETS_SDC=$(MECO_SDC) \
               TARGETS_SPEF_slow=$(MECO_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(MECO_FLOW)/final_fast.spef \
               RTL_FILES="$(MECO_RTL_FILES)" XSTATE_EXTRA="lp/bench/rdp_lp_gates.sv" XSTATE_PLUSARGS=+lp_gates_idle_ok
MECO_READ_BACK := VIEWS_DIR=$(MECO_VIEWS) CHECKS_OUT=$(BUILD)/checks-meco \
                  READ_BACK_FLAGS="--func-sdc $(MECO_SDC) --shift-sdc $(MECO_SHIFT_SDC)"

# The same for the compact derivative's layout, whose utilization is held
# to its own figure
COMPACT_CHECKS := CHECKS_OUT=$(BUILD)/checks-compact SCAN_NETLIST=$(COMPACT_FLOW)/final.v SCAN_CHAINS=$(COMPACT_FLOW)/scan_chains.txt \
                  XSTATE_NETLIST=$(COMPACT_FLOW)/final.v TARGETS_DEF=$(COMPACT_FLOW)/final.def \
                  TARGETS_PLACED_DEF=$(COMPACT_FLOW)/6_detail_place.def TARGETS_SDC=$(COMPACT_SDC) \
                  TARGETS_SPEF_slow=$(COMPACT_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(COMPACT_FLOW)/final_fast.spef \
                  TARGETS_UTILIZATION=62.5 RTL_FILES="$(MECO_RTL_FILES)" XSTATE_EXTRA="lp/bench/rdp_lp_gates.sv" \
                  XSTATE_PLUSARGS=+lp_gates_idle_ok
COMPACT_READ_BACK := VIEWS_DIR=$(COMPACT_VIEWS) CHECKS_OUT=$(BUILD)/checks-compact \
                     READ_BACK_FLAGS="--func-sdc $(COMPACT_SDC) --shift-sdc $(COMPACT_SHIFT_SDC) \
                     --plan-tcl flow/compact_plan.tcl --die 2100 1000"

# The same for the memory derivative's layout, with its own macros, bench
# copies and utilization figure
MEM_CHECKS := CHECKS_OUT=$(BUILD)/checks-mem SCAN_NETLIST=$(MEM_FLOW)/final.v SCAN_CHAINS=$(MEM_FLOW)/scan_chains.txt \
              XSTATE_NETLIST=$(MEM_FLOW)/final.v TARGETS_DEF=$(MEM_FLOW)/final.def \
              TARGETS_PLACED_DEF=$(MEM_FLOW)/6_detail_place.def TARGETS_SDC=$(MEM_SDC) \
              TARGETS_SPEF_slow=$(MEM_FLOW)/final_slow.spef TARGETS_SPEF_fast=$(MEM_FLOW)/final_fast.spef \
              TARGETS_UTILIZATION=61.7 TARGETS_ASPECT="2.3 2.5" RTL_FILES="$(MEM_RTL_FILES)" XSTATE_BENCH=$(MEM_XSTATE_BENCH) \
              XSTATE_EXTRA="mem/bench/rdp_lp_gates.sv" XSTATE_PLUSARGS=+lp_gates_idle_ok \
              CHECKS_MODELS="$(MEM_SIM_MODELS)" CHECKS_SRAMS="$(MEM_SRAMS)" CHECKS_SRAM_COUNT=6
MEM_READ_BACK := VIEWS_DIR=$(MEM_VIEWS) CHECKS_OUT=$(BUILD)/checks-mem CHECKS_SRAMS="$(MEM_SRAMS)" \
                 READ_BACK_FLAGS="--func-sdc $(MEM_SDC) --shift-sdc $(MEM_SHIFT_SDC) \
                 --plan-tcl flow/mem_plan.tcl --die 2100 880"

.PHONY: signoff signoff-run signoff-run-detect signoff-run-grade signoff-run-lp
.PHONY: check-own-detect check-own-grade check-own-lp check-own-spare grade-build lp-build spare-build signoff-run-spare
.PHONY: check-own-meco meco-build signoff-run-meco check-own-compact compact-build signoff-run-compact
.PHONY: check-own-mem mem-build signoff-run-mem
signoff: flow-route views eco-flow eco-views eco-equivalence grade-build lp-build spare-build meco-build compact-build \
         mem-build
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory signoff-run-detect
	$(MAKE) --no-print-directory signoff-run-grade
	$(MAKE) --no-print-directory signoff-run-lp
	$(MAKE) --no-print-directory signoff-run-spare
	$(MAKE) --no-print-directory signoff-run-meco
	$(MAKE) --no-print-directory signoff-run-compact
	@rm -f $(BUILD)/signoff/missed.txt
	$(MAKE) --no-print-directory signoff-run-mem || echo "signoff-run-mem" >> $(BUILD)/signoff/missed.txt
	$(MAKE) --no-print-directory check-own check-own-selftest
	$(MAKE) --no-print-directory check-own-detect
	$(MAKE) --no-print-directory check-own-grade
	$(MAKE) --no-print-directory check-own-lp
	$(MAKE) --no-print-directory check-own-spare
	$(MAKE) --no-print-directory check-own-meco
	$(MAKE) --no-print-directory check-own-compact
	$(MAKE) --no-print-directory check-own-mem || echo "check-own-mem" >> $(BUILD)/signoff/missed.txt
	$(MAKE) --no-print-directory check-mutants-lp
	$(MAKE) --no-print-directory reset-arcs-released RESET_ARCS_RUNS=$(BUILD)/signoff \
	    || echo "reset-arcs-released" >> $(BUILD)/signoff/missed.txt
	$(MAKE) --no-print-directory sram-power-selftest sram-power SRAM_POWER_RUNS=$(BUILD)/signoff \
	    || echo "sram-power" >> $(BUILD)/signoff/missed.txt
	@if [ -s $(BUILD)/signoff/missed.txt ]; then \
	    echo "signoff: failed: $$(tr '\n' ' ' < $(BUILD)/signoff/missed.txt)"; exit 1; fi

check-own-detect:
	$(MAKE) --no-print-directory check-own check-own-selftest $(ECO_CHECKS)

check-own-grade:
	$(MAKE) --no-print-directory check-own check-own-selftest $(GRADE_CHECKS)
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(GRADE_CHECKS) \
	    SLOT_LEF=$(ECO_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(GRADE_VIEWS)/rdp.lef

# The derivative's own checks add its lockstep and gate checker, which
# left CI when the compact derivative joined.
check-own-lp:
	$(MAKE) --no-print-directory check-own check-own-selftest $(LP_CHECKS)
	$(MAKE) --no-print-directory check-lockstep-lp
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(LP_CHECKS) \
	    SLOT_LEF=$(ECO_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(LP_VIEWS)/rdp.lef

# The base's own checks add the spare coverage on its final layout.
check-own-spare:
	$(MAKE) --no-print-directory check-own check-own-selftest $(SPARE_CHECKS)
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(SPARE_CHECKS) \
	    SLOT_LEF=$(LP_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(SPARE_VIEWS)/rdp.lef
	$(MAKE) --no-print-directory spare-coverage spare-coverage-selftest

# The change's own checks add the coverage with the mapping's groups used,
# the check that only the change's nets, masks and timing values differ
# from release 1.4, the route of a mapping into group 8, the lockstep
# against release 1.4, the mutants of the changed RTL, the change's bench
# on the final netlist and release 1.1's locked bench on release 1.5.
check-own-meco:
	$(MAKE) --no-print-directory check-own check-own-selftest $(MECO_CHECKS)
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(MECO_CHECKS) \
	    SLOT_LEF=$(SPARE_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(MECO_VIEWS)/rdp.lef
	$(MAKE) --no-print-directory meco-coverage meco-coverage-selftest meco-wires meco-masks meco-liberty meco-selftest-route
	$(MAKE) --no-print-directory meco-lockstep meco-lockstep-selftest meco-mutants meco-gate-level meco-locked-bench

# The derivative's own checks add the utilization self-test, the south
# pins' shapes against release 1.5's abstract, the spare plan's coverage
# rules and the change's combined run on the final netlist from X, with
# the DETECTED register's reset cut in two copies.
check-own-compact:
	$(MAKE) --no-print-directory check-own check-own-selftest check-targets-utilization-selftest $(COMPACT_CHECKS)
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(COMPACT_CHECKS) SLOT_FLAGS="--edge south" \
	    SLOT_LEF=$(MECO_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(COMPACT_VIEWS)/rdp.lef SLOT_MOVED_PIN="m_axis_tdata[0]"
	$(MAKE) --no-print-directory compact-coverage compact-coverage-selftest
	$(MAKE) --no-print-directory meco-gate-level MECO_GATE_NETLIST=$(COMPACT_FLOW)/final.v MECO_GATE_DIR=$(COMPACT_DIR)/gate_level \
	    MECO_GATE_FLOPS="u_result.detected u_result.detect_running"

# The derivative's own checks add the utilization self-test, the south
# pins' shapes against release 1.6's abstract, the spare plan's coverage
# rules, the change's combined run on the final netlist from X, and the
# locked checkers of release 1.5 on the derivative, whose failures are
# expected and counted by cause.
check-own-mem:
	$(MAKE) --no-print-directory check-own check-own-selftest check-targets-utilization-selftest $(MEM_CHECKS)
	$(MAKE) --no-print-directory check-slot check-slot-selftest $(MEM_CHECKS) SLOT_FLAGS="--edge south" \
	    SLOT_LEF=$(COMPACT_VIEWS)/rdp.lef SLOT_BLOCK_LEF=$(MEM_VIEWS)/rdp.lef SLOT_MOVED_PIN="m_axis_tdata[0]"
	$(MAKE) --no-print-directory mem-spare-coverage mem-spare-coverage-selftest
	$(MAKE) --no-print-directory mem-gate-level MEM_GATE_NETLIST=$(MEM_FLOW)/final.v
	$(MAKE) --no-print-directory mem-lockstep mem-lockstep-selftest
	$(MAKE) --no-print-directory mem-locked-checkers mem-locked-checkers-selftest

# The grade's layout, views and the equivalence of its final netlist
grade-build: grade-design grade-views
	$(MAKE) --no-print-directory grade-equivalence GRADE_EQ_NETLIST=$(GRADE_FLOW)/final.v
	$(MAKE) --no-print-directory check-placed-grade check-early-grade

# The derivative's layout, views, the equivalence of its final netlist, and
# the check that release 1.2 still rebuilds to its digests
lp-build: lp-design lp-views
	$(MAKE) --no-print-directory lp-equivalence LP_EQ_NETLIST=$(LP_FLOW)/final.v
	$(MAKE) --no-print-directory lp-released-1-2 lp-selftest-1-2
	$(MAKE) --no-print-directory check-placed-lp check-early-lp

# The base's layout, views and spare map, the equivalence of its final
# netlist, and the self-tests of its digest and constraint checks
spare-build: spare-design spare-views
	$(MAKE) --no-print-directory spare-map spare-selftest
	$(MAKE) --no-print-directory spare-equivalence SPARE_EQ_NETLIST=$(SPARE_FLOW)/final.v
	$(MAKE) --no-print-directory check-placed-spare check-early-spare check-mapping-meco

# The change's layout, views and spare map, its reference synthesis, the
# equivalence of its final netlist, and the self-tests of its checks
meco-build: meco-design meco-views meco-synth $(MECO_FLOW)/scan_chains.txt
	$(MAKE) --no-print-directory meco-selftest
	$(MAKE) --no-print-directory meco-equivalence

# The compact derivative's layout, views and spare map, the equivalence of
# its final netlist, the self-tests of its checks, and the check that
# release 1.5 still rebuilds to its digests
compact-build: compact-design compact-views
	$(MAKE) --no-print-directory compact-map compact-selftest
	$(MAKE) --no-print-directory compact-equivalence COMPACT_EQ_NETLIST=$(COMPACT_FLOW)/final.v
	$(MAKE) --no-print-directory compact-released compact-selftest-1-5
	$(MAKE) --no-print-directory check-placed-compact check-early-compact

# The memory derivative's layout, views and spare map, the equivalence of
# its final netlist, the self-tests of its checks, and the check that
# release 1.6 still rebuilds to its digests
mem-build: mem-design mem-views
	$(MAKE) --no-print-directory mem-map mem-selftest
	$(MAKE) --no-print-directory mem-equivalence MEM_EQ_NETLIST=$(MEM_FLOW)/final.v
	$(MAKE) --no-print-directory mem-released mem-selftest-1-6

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

signoff-run:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/rdp.log
	@tail -n 1 $(BUILD)/signoff/rdp.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp.log)"; exit 1; }

signoff-run-detect:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_DETECT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DETECT_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_detect.log
	@tail -n 1 $(BUILD)/signoff/rdp_detect.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_detect.log)"; exit 1; }

signoff-run-grade:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_GRADE) $(SIGNOFF_FLAGS) --out $(SIGNOFF_GRADE_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_160.log
	@tail -n 1 $(BUILD)/signoff/rdp_160.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_160.log)"; exit 1; }

signoff-run-lp:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_LP) $(SIGNOFF_FLAGS) --out $(SIGNOFF_LP_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_lp.log
	@tail -n 1 $(BUILD)/signoff/rdp_lp.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_lp.log)"; exit 1; }

signoff-run-compact:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_COMPACT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_COMPACT_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_compact.log
	@tail -n 1 $(BUILD)/signoff/rdp_compact.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_compact.log)"; exit 1; }

signoff-run-mem:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_MEM) $(SIGNOFF_FLAGS) --out $(SIGNOFF_MEM_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_mem.log
	@tail -n 1 $(BUILD)/signoff/rdp_mem.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_mem.log)"; exit 1; }

signoff-run-meco:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_MECO) $(SIGNOFF_FLAGS) --out $(SIGNOFF_MECO_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_meco.log
	@tail -n 1 $(BUILD)/signoff/rdp_meco.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_meco.log)"; exit 1; }

# The kit's density rules on release 1.5's GDS, from a copy of rdp_meco's
# configuration that turns them on and runs the DRC decks alone. The block
# carries no fill, so the rules fail, and the run is a measurement that
# stays out of sign-off and release.
DENSITY_OUT := $(BUILD)/density

.PHONY: density-probe
density-probe: meco-flow
	@mkdir -p $(DENSITY_OUT)
	@printf '%s\n' 'include = "$(SIGNOFF_MECO)"' 'name = "rdp_meco_density"' '[decks]' 'density = true' \
	    > $(DENSITY_OUT)/rdp_meco_density.toml
	$(SIGNOFF) run $(DENSITY_OUT)/rdp_meco_density.toml --only drc -j 4 --out $(DENSITY_OUT)/run \
	    > $(DENSITY_OUT)/run.log 2>&1 || true
	@grep -q '^SIGNOFF' $(DENSITY_OUT)/run.log || { tail -n 5 $(DENSITY_OUT)/run.log; echo "$@: FAIL, no verdict"; exit 1; }
	@grep -h 'Density % =' $(DENSITY_OUT)/run/drc/density.log | sed 's/.*: \([A-Za-z0-9]* *Density\)/\1/' \
	    | tee $(DENSITY_OUT)/density.rpt
	@test -s $(DENSITY_OUT)/density.rpt || { echo "$@: FAIL, no density table in $(DENSITY_OUT)/run/drc/density.log"; exit 1; }
	@grep -h '^ *fail rule/\|^SIGNOFF' $(DENSITY_OUT)/run.log | cut -c 1-110

signoff-run-spare:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_SPARE) $(SIGNOFF_FLAGS) --out $(SIGNOFF_SPARE_OUT) 2>&1 | tee $(BUILD)/signoff/rdp_spare.log
	@tail -n 1 $(BUILD)/signoff/rdp_spare.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $$(tail -n 1 $(BUILD)/signoff/rdp_spare.log)"; exit 1; }

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# From a clean checkout, every result is rebuilt, the sign-off command runs
# at its release bars (every check, nothing pending, the figures against
# runs/signoff.csv), and the project's own checks run on the same layout.
# The critical paths are printed with sign-off's extraction and the views
# are read back for the release record. The resets through set and clear
# arcs and the workload power with joint SRAM states run on every release
# with the release runs' extraction and figures. Any failure fails the
# target; a failure of the memory derivative's release run or own checks,
# of the reset arcs or of the power, each of which can carry an open item,
# fails it at the end, after every other step has run.
RELEASE_OUT        := $(BUILD)/release/rdp
RELEASE_DETECT_OUT := $(BUILD)/release/rdp_detect
RELEASE_GRADE_OUT  := $(BUILD)/release/rdp_160
RELEASE_LP_OUT     := $(BUILD)/release/rdp_lp
RELEASE_SPARE_OUT  := $(BUILD)/release/rdp_spare
RELEASE_MECO_OUT   := $(BUILD)/release/rdp_meco
RELEASE_COMPACT_OUT := $(BUILD)/release/rdp_compact
RELEASE_MEM_OUT     := $(BUILD)/release/rdp_mem

.PHONY: release release-run release-run-detect release-run-grade release-run-lp release-run-spare release-run-meco
.PHONY: release-run-compact release-run-mem
release:
	@if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then \
	    echo "release: the checkout has changes, and a release is built from its commit alone"; exit 1; fi
	$(MAKE) --no-print-directory flow-route views eco-flow eco-views eco-equivalence grade-build lp-build spare-build meco-build \
	    compact-build mem-build
	$(MAKE) --no-print-directory release-run
	$(MAKE) --no-print-directory release-run-detect
	$(MAKE) --no-print-directory release-run-grade
	$(MAKE) --no-print-directory release-run-lp
	$(MAKE) --no-print-directory release-run-spare
	$(MAKE) --no-print-directory release-run-meco
	$(MAKE) --no-print-directory release-run-compact
	@rm -f $(BUILD)/release/missed.txt
	$(MAKE) --no-print-directory release-run-mem || echo "release-run-mem" >> $(BUILD)/release/missed.txt
	$(MAKE) --no-print-directory check-own check-own-selftest
	$(MAKE) --no-print-directory check-own-detect
	$(MAKE) --no-print-directory check-own-grade
	$(MAKE) --no-print-directory check-own-lp
	$(MAKE) --no-print-directory check-own-spare
	$(MAKE) --no-print-directory check-own-meco
	$(MAKE) --no-print-directory check-own-compact
	$(MAKE) --no-print-directory check-own-mem || echo "check-own-mem" >> $(BUILD)/release/missed.txt
	$(MAKE) --no-print-directory check-mutants-lp
	$(MAKE) --no-print-directory critical-paths CRITICAL_SPEF=$(RELEASE_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory port-paths PORT_PATHS_SPEF=$(RELEASE_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory port-paths FLOW_OUT=$(ECO_FLOW) PORT_PATHS_OUT=$(BUILD)/checks-detect/port_paths \
	    PORT_PATHS_SPEF=$(RELEASE_DETECT_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory grade-paths GRADE_SPEF_slow=$(RELEASE_GRADE_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory grade-classes GRADE_SPEF_slow=$(RELEASE_GRADE_OUT)/parasitics/slow_1p08V_125C.spef \
	    GRADE_SPEF_fast=$(RELEASE_GRADE_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory lp-paths LP_SPEF_slow=$(RELEASE_LP_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory lp-classes LP_SPEF_slow=$(RELEASE_LP_OUT)/parasitics/slow_1p08V_125C.spef \
	    LP_SPEF_fast=$(RELEASE_LP_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory spare-paths SPARE_SPEF_slow=$(RELEASE_SPARE_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory spare-classes SPARE_SPEF_slow=$(RELEASE_SPARE_OUT)/parasitics/slow_1p08V_125C.spef \
	    SPARE_SPEF_fast=$(RELEASE_SPARE_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory meco-paths MECO_PATHS_RUN=$(RELEASE_MECO_OUT)
	$(MAKE) --no-print-directory meco-taps
	$(MAKE) --no-print-directory compact-paths COMPACT_SPEF_slow=$(RELEASE_COMPACT_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory compact-classes COMPACT_SPEF_slow=$(RELEASE_COMPACT_OUT)/parasitics/slow_1p08V_125C.spef \
	    COMPACT_SPEF_fast=$(RELEASE_COMPACT_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory mem-paths MEM_SPEF_slow=$(RELEASE_MEM_OUT)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory mem-classes MEM_SPEF_slow=$(RELEASE_MEM_OUT)/parasitics/slow_1p08V_125C.spef \
	    MEM_SPEF_fast=$(RELEASE_MEM_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory eco-report
	$(MAKE) --no-print-directory read-back-views
	$(MAKE) --no-print-directory read-back-views $(ECO_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(GRADE_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(LP_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(SPARE_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(MECO_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(COMPACT_READ_BACK)
	$(MAKE) --no-print-directory read-back-views $(MEM_READ_BACK)
	$(MAKE) --no-print-directory reset-arcs-released RESET_ARCS_RUNS=$(BUILD)/release \
	    || echo "reset-arcs-released" >> $(BUILD)/release/missed.txt
	$(MAKE) --no-print-directory sram-power-selftest sram-power SRAM_POWER_RUNS=$(BUILD)/release \
	    || echo "sram-power" >> $(BUILD)/release/missed.txt
	@if [ -s $(BUILD)/release/missed.txt ]; then \
	    echo "release: not released, failed: $$(tr '\n' ' ' < $(BUILD)/release/missed.txt)on $$(git rev-parse --short HEAD)"; exit 1; fi
	@echo "release: SIGNOFF PASS on the eight configurations, own checks, critical paths and views read back on $$(git rev-parse --short HEAD)"

release-run:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out $(RELEASE_OUT) 2>&1 | tee $(BUILD)/release/rdp.log
	@tail -n 1 $(BUILD)/release/rdp.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp.log)"; exit 1; }

release-run-detect:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_DETECT) --release --out $(RELEASE_DETECT_OUT) 2>&1 | tee $(BUILD)/release/rdp_detect.log
	@tail -n 1 $(BUILD)/release/rdp_detect.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_detect.log)"; exit 1; }

release-run-grade:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_GRADE) --release --out $(RELEASE_GRADE_OUT) 2>&1 | tee $(BUILD)/release/rdp_160.log
	@tail -n 1 $(BUILD)/release/rdp_160.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_160.log)"; exit 1; }

release-run-lp:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_LP) --release --out $(RELEASE_LP_OUT) 2>&1 | tee $(BUILD)/release/rdp_lp.log
	@tail -n 1 $(BUILD)/release/rdp_lp.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_lp.log)"; exit 1; }

release-run-meco:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_MECO) --release --out $(RELEASE_MECO_OUT) 2>&1 | tee $(BUILD)/release/rdp_meco.log
	@tail -n 1 $(BUILD)/release/rdp_meco.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_meco.log)"; exit 1; }

release-run-compact:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_COMPACT) --release --out $(RELEASE_COMPACT_OUT) 2>&1 | tee $(BUILD)/release/rdp_compact.log
	@tail -n 1 $(BUILD)/release/rdp_compact.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_compact.log)"; exit 1; }

release-run-mem:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_MEM) --release --out $(RELEASE_MEM_OUT) 2>&1 | tee $(BUILD)/release/rdp_mem.log
	@tail -n 1 $(BUILD)/release/rdp_mem.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_mem.log)"; exit 1; }

release-run-spare:
	@mkdir -p $(BUILD)/release
	$(SIGNOFF) run $(SIGNOFF_SPARE) --release --out $(RELEASE_SPARE_OUT) 2>&1 | tee $(BUILD)/release/rdp_spare.log
	@tail -n 1 $(BUILD)/release/rdp_spare.log | grep -q '^SIGNOFF PASS' \
	    || { echo "release: $$(tail -n 1 $(BUILD)/release/rdp_spare.log)"; exit 1; }
