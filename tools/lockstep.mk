# ============================================================================
# lockstep.mk : lockstep and clock gate checks of the derivative
# ============================================================================

# Both checks run the locked bench of release 1.1 in Verilator on the
# derivative's patched copy, LP_SRC, which lp-source makes. Release 1.1's
# own copy is ECO_SRC, which eco-source makes.
LP_SRC        ?= $(BUILD)/lp/src
LP_BENCH_DIR  := lp/bench
LP_BENCH_JSON := eco/detect/design.json
LP_RUN_LIMIT  ?= 600

# Files of a copy's rtl/files.f, with the copy's folder in front
# $(call lp_rtl_files,FOLDER)
lp_rtl_files = $(addprefix $(1)/,$(shell sed -e 's://.*::' $(1)/rtl/files.f 2>/dev/null))

# The design file names the copy under build/, which ECO_SRC replaces.
# $(call lp_bench_field,FIELD)
lp_bench_field = $(PYTHON) -c 'import json, sys; \
    bench = json.load(open(sys.argv[1]))["bench"]; \
    print("\n".join(bench[sys.argv[2]]).replace("build/eco/detect/src/", sys.argv[3] + "/"))' \
    $(LP_BENCH_JSON) $(1) $(ECO_SRC)

LP_TB_FILES = $(shell $(call lp_bench_field,files))

# Fails with the names of the inputs that are missing.
# $(call lp_need,TARGET,FILES)
define lp_need
	@missing=""; for file in $(2); do [ -r "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): FAIL, cannot read$$missing"; exit 1; fi
endef

# One Verilator build of the locked bench with the extra files
# $(call lp_verilate,OUTPUT,FILES)
define lp_verilate
	rm -rf $(dir $(1))obj
	$(VERILATOR) $(VERILATOR_FLAGS) $(addprefix -D,$(SIM_DEFINES)) --top-module rdp_tb \
	    --Mdir $(dir $(1))obj -o $(abspath $(1)) $(SIM_CELL_MODELS) $(2) > $(dir $(1))build.log 2>&1 \
	    || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

# Runs a list of runs side by side, one line each: name, then plusargs.
# $(call lp_run_list,BENCH,LIST,FOLDER,EXTRA_PLUSARGS)
define lp_run_list
	rm -f $(3)/*.log $(3)/*.status
	xargs -P $(THREADS) -L 1 sh -c 'name=$$1; shift; start=$$(date +%s); \
	    timeout $(LP_RUN_LIMIT) $(1) +verilator+seed+1 "$$@" $(4) > $(3)/$$name.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(3)/$$name.status' run < $(2)
endef

# ============================================================================
# Lockstep against release 1.1
# ============================================================================

LOCKSTEP_OUT     := $(BUILD)/lp/lockstep
LOCKSTEP_RELEASE := $(LOCKSTEP_OUT)/release_1_1
LOCKSTEP_SUFFIX  := _r11
LOCKSTEP_FILE    := $(LP_BENCH_DIR)/rdp_lockstep.sv

$(LOCKSTEP_RELEASE)/renamed: $(ECO_SRC)/applied scripts/rename_modules.py
	rm -rf $(@D)
	$(PYTHON) scripts/rename_modules.py $(ECO_SRC) $(LOCKSTEP_SUFFIX) $(@D)
	touch $@

# Runs named after their test and seed, from the design file's plusargs
$(LOCKSTEP_OUT)/runs.txt: $(LP_BENCH_JSON) $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(call lp_bench_field,plusargs) \
	    | awk '{ name = ""; for (i = 1; i <= NF; i++) { if ($$i ~ /^\+test=/) name = substr($$i, 7); \
	        if ($$i ~ /^\+seed=/) seed = "_" substr($$i, 7) } print name seed " " $$0; seed = "" }' > $@
	@test "$$(wc -l < $@)" -gt 0 || { echo "lockstep: no runs in $(LP_BENCH_JSON)"; rm -f $@; exit 1; }
	@test "$$(cut -d ' ' -f 1 $@ | sort -u | wc -l)" -eq "$$(wc -l < $@)" || { echo "lockstep: run names repeat in $@"; rm -f $@; exit 1; }

$(LOCKSTEP_OUT)/inputs.sha256: $(LOCKSTEP_RELEASE)/renamed $(LP_SRC)/applied FORCE
	$(call content_stamp,$(call lp_rtl_files,$(LOCKSTEP_RELEASE)) $(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) \
	    $(LOCKSTEP_FILE) tools/lockstep.mk,$(shell $(VERILATOR) --version))

$(LOCKSTEP_OUT)/verilator/bench: $(LOCKSTEP_OUT)/inputs.sha256
	$(call lp_need,lp-lockstep,$(LP_SRC)/rtl/files.f $(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(SIM_CELL_MODELS))
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LOCKSTEP_RELEASE)) $(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LOCKSTEP_FILE))

# A run passes with the bench's BENCH PASS, no failure line and edges of
# both clocks compared. The snippet exits 1 when any run failed.
# $(call lockstep_verdict,LIST,FOLDER,TARGET)
define lockstep_verdict
failed=0; printf '%-12s %-8s %10s %10s %8s\n' run verdict core_edges axi_edges seconds; \
while read name arguments; do \
    log=$(2)/$$name.log; read status seconds < $(2)/$$name.status; \
    counts=$$(sed -n 's/^LOCKSTEP \([0-9]*\) core_clk and \([0-9]*\) axi_clk .*/\1 \2/p' $$log); \
    core=$${counts% *}; axi=$${counts#* }; \
    if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|LOCKSTEP FAIL\|%Error\|%Fatal' $$log \
        && [ "$${core:-0}" -gt 0 ] && [ "$${axi:-0}" -gt 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf '%-12s %-8s %10s %10s %8s\n' $$name $$verdict "$${core:--}" "$${axi:--}" $$seconds; \
    if [ $$verdict = FAIL ]; then \
        echo "    $$(grep -m 1 'LOCKSTEP FAIL\|BENCH FAIL\|%Error\|%Fatal' $$log || echo "exit $$status, no BENCH PASS or no edges compared")"; fi; \
done < $(1); \
if [ $$failed -ne 0 ]; then echo "$(3): FAIL in $$failed of $$(wc -l < $(1)) runs ($(2))"; exit 1; fi; \
echo "$(3): PASS, $$(wc -l < $(1)) runs with release 1.1 in lockstep ($(2))"
endef

.PHONY: lp-lockstep lp-lockstep-selftest
lp-lockstep: $(LOCKSTEP_OUT)/verilator/bench $(LOCKSTEP_OUT)/runs.txt
	@mkdir -p $(LOCKSTEP_OUT)/runs
	@$(call lp_run_list,$<,$(LOCKSTEP_OUT)/runs.txt,$(LOCKSTEP_OUT)/runs,)
	@{ $(call lockstep_verdict,$(LOCKSTEP_OUT)/runs.txt,$(LOCKSTEP_OUT)/runs,$@); } | tee $(LOCKSTEP_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The renaming must refuse a list without rdp_lag.sv, whose module the
# correlator instantiates. A copy of the derivative then raises m_axis_tlast
# for one cycle, the first after the first transfer in which TVALID is low,
# which the bench does not read: the lockstep's workload run must stop on
# m_axis_tlast, and a second run that goes on past the difference shows the
# bench's own verdict.
LOCKSTEP_SELFTEST := $(LOCKSTEP_OUT)/selftest

LOCKSTEP_FAULT := $(LP_BENCH_DIR)/lockstep_selftest.patch

$(LOCKSTEP_SELFTEST)/fault/applied: $(LP_SRC)/applied $(LOCKSTEP_FAULT)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(LOCKSTEP_FAULT) || { echo "lp-lockstep-selftest: $(LOCKSTEP_FAULT) does not apply"; exit 1; }
	touch $@

$(LOCKSTEP_SELFTEST)/verilator/bench: $(LOCKSTEP_SELFTEST)/fault/applied $(LOCKSTEP_RELEASE)/renamed $(LOCKSTEP_FILE)
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LOCKSTEP_RELEASE)) $(call lp_rtl_files,$(LOCKSTEP_SELFTEST)/fault) \
	    $(LP_TB_FILES) $(LOCKSTEP_FILE))

lp-lockstep-selftest: $(LOCKSTEP_SELFTEST)/verilator/bench $(LOCKSTEP_OUT)/runs.txt
	@rm -rf $(LOCKSTEP_SELFTEST)/missing && mkdir -p $(LOCKSTEP_SELFTEST)/missing
	@cp -r $(ECO_SRC)/rtl $(LOCKSTEP_SELFTEST)/missing/
	@sed -i '/rdp_lag\.sv/d' $(LOCKSTEP_SELFTEST)/missing/rtl/files.f
	@if $(PYTHON) scripts/rename_modules.py $(LOCKSTEP_SELFTEST)/missing $(LOCKSTEP_SUFFIX) $(LOCKSTEP_SELFTEST)/missing/out \
	    > $(LOCKSTEP_SELFTEST)/missing.log 2>&1; then echo "$@: FAIL, a list without rdp_lag.sv was renamed"; exit 1; fi
	@grep -q 'no declaration for module rdp_lag' $(LOCKSTEP_SELFTEST)/missing.log \
	    || { cat $(LOCKSTEP_SELFTEST)/missing.log; echo "$@: FAIL, the renaming failed for another reason"; exit 1; }
	@cat $(LOCKSTEP_SELFTEST)/missing.log
	@grep '^workload ' $(LOCKSTEP_OUT)/runs.txt > $(LOCKSTEP_SELFTEST)/runs.txt
	@mkdir -p $(LOCKSTEP_SELFTEST)/stop $(LOCKSTEP_SELFTEST)/go_on
	@$(call lp_run_list,$<,$(LOCKSTEP_SELFTEST)/runs.txt,$(LOCKSTEP_SELFTEST)/stop,)
	@$(call lp_run_list,$<,$(LOCKSTEP_SELFTEST)/runs.txt,$(LOCKSTEP_SELFTEST)/go_on,+lockstep_go_on)
	@if ( $(call lockstep_verdict,$(LOCKSTEP_SELFTEST)/runs.txt,$(LOCKSTEP_SELFTEST)/stop,lp-lockstep) ) \
	    > $(LOCKSTEP_SELFTEST)/stop.verdict 2>&1; then \
	    cat $(LOCKSTEP_SELFTEST)/stop.verdict; echo "$@: FAIL, the faulty copy passed the lockstep"; exit 1; fi
	@grep -q 'LOCKSTEP FAIL m_axis_tlast ' $(LOCKSTEP_SELFTEST)/stop/workload.log \
	    || { cat $(LOCKSTEP_SELFTEST)/stop.verdict; echo "$@: FAIL, the lockstep did not stop on m_axis_tlast"; exit 1; }
	@grep -h 'LOCKSTEP FAIL' $(LOCKSTEP_SELFTEST)/stop/workload.log | head -n 1
	@echo "bench alone on the faulty copy: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $(LOCKSTEP_SELFTEST)/go_on/workload.log | tail -n 1 || echo 'no verdict'); $$(grep -h '^LOCKSTEP [0-9]' $(LOCKSTEP_SELFTEST)/go_on/workload.log)"
	@echo "$@: the one-cycle TLAST fault fails the lockstep"

# ============================================================================
# Clock gate checker
# ============================================================================

# The locked bench with its own pin checkers, for the unit gates and SRAMs,
# and the checker of the new gates, on three runs of the design file. Not
# every run reaches every result entry, so each gate must pulse in one of
# the three. The four-state bench runs once more with the checker in
# Poppy, to see every new gate's enable known after reset.
LP_GATES_OUT   := $(BUILD)/lp/gates
LP_GATES_FILE  := $(LP_BENCH_DIR)/rdp_lp_gates.sv
LP_GATES_RUNS  ?= workload stalls reset_core

# The 37 gates of the register group table, and the patch's two segment sum
# gates, four magnitude stage gates and three sum store gates
LP_GATES_COUNT ?= 46
LP_GATES_WATCH  = $(ECO_SRC)/tb/rdp_watch.sv
LP_GATES_XSTATE = $(ECO_SRC)/tb/xstate/rdp_xstate_tb.sv

$(LP_GATES_OUT)/inputs.sha256: $(LP_SRC)/applied FORCE
	$(call content_stamp,$(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE) \
	    tools/lockstep.mk,$(shell $(VERILATOR) --version))

$(LP_GATES_OUT)/verilator/bench: $(LP_GATES_OUT)/inputs.sha256
	$(call lp_need,lp-gates,$(LP_SRC)/rtl/files.f $(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(SIM_CELL_MODELS))
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE))

$(LP_GATES_OUT)/runs.txt: $(LOCKSTEP_OUT)/runs.txt
	@mkdir -p $(@D)
	awk 'BEGIN { split("$(LP_GATES_RUNS)", wanted, " "); for (i in wanted) keep[wanted[i]] = 1 } $$1 in keep' $< > $@
	@test "$$(wc -l < $@)" -eq $(words $(LP_GATES_RUNS)) || { echo "lp-gates: not every run of $(LP_GATES_RUNS) is in $<"; rm -f $@; exit 1; }

# A run passes with the bench's BENCH PASS, the checker's LP GATES PASS with
# every gate attached, and no failure line of either.
# $(call lp_gates_verdict,LIST,FOLDER,TARGET)
define lp_gates_verdict
failed=0; \
while read name arguments; do \
    log=$(2)/$$name.log; read status seconds < $(2)/$$name.status; \
    if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^LP GATES PASS' $$log \
        && grep -q '^LP GATES $(LP_GATES_COUNT) gates attached of $(LP_GATES_COUNT) expected' $$log && ! grep -q 'BENCH FAIL\|LP GATES FAIL\|PIN FAIL\|%Error\|%Fatal' $$log; then verdict=PASS; \
    else verdict=FAIL; failed=$$((failed + 1)); fi; \
    echo "$$name: $$verdict in $$seconds s, $$(grep -h '^LP GATES [0-9]* gates attached of' $$log | sed 's/^LP GATES //' || echo 'no summary')"; \
    if [ $$verdict = FAIL ]; then \
        grep -m 3 'LP GATES FAIL\|BENCH FAIL\|PIN FAIL\|%Error\|%Fatal' $$log | sed 's/^/    /' || echo "    exit $$status"; fi; \
done < $(1); \
if [ $$failed -ne 0 ]; then echo "$(3): FAIL in $$failed of $$(wc -l < $(1)) runs ($(2))"; exit 1; fi
endef

.PHONY: lp-gates lp-gates-xstate lp-gates-selftest
lp-gates: $(LP_GATES_OUT)/verilator/bench $(LP_GATES_OUT)/runs.txt lp-gates-xstate
	@mkdir -p $(LP_GATES_OUT)/runs
	@$(call lp_run_list,$<,$(LP_GATES_OUT)/runs.txt,$(LP_GATES_OUT)/runs,+lp_gates_idle_ok)
	@{ $(call lp_gates_verdict,$(LP_GATES_OUT)/runs.txt,$(LP_GATES_OUT)/runs,$@); } | tee $(LP_GATES_OUT)/summary.txt
	@idle=$$(sed -n 's/^LP GATES IDLE //p' $(LP_GATES_OUT)/runs/*.log | tr ' ' '\n' | { grep -v '^none$$' || true; } | sort | uniq -c \
	    | awk '$$1 == $(words $(LP_GATES_RUNS)) { print $$2 }'); \
	if [ -n "$$idle" ]; then echo "$@: FAIL, gates without a pulse in any run:" $$idle; exit 1; fi
	@echo "$@: PASS, $(words $(LP_GATES_RUNS)) runs and the four-state bench ($(LP_GATES_OUT))"

# The four-state bench from X with the checker, on the copy in SOURCE
# $(call lp_gates_xstate,SOURCE,FOLDER,TARGET)
define lp_gates_xstate
	$(call lp_need,$(3),$(call lp_rtl_files,$(1)) $(LP_GATES_XSTATE) $(LP_GATES_FILE) $(SIM_CELL_MODELS))
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_CELL_MODELS) $(call lp_rtl_files,$(1)) $(LP_GATES_XSTATE) $(LP_GATES_FILE) > $(2)/files.f
	@status=0; $(call check_simulate,$(2)/files.f,rdp_xstate_tb,+lp_gates_idle_ok,$(2)/xstate.log) || status=$$?; \
	if [ "$$status" -eq 0 ] && grep -q '^XSTATE PASS' $(2)/xstate.log && grep -q '^LP GATES PASS' $(2)/xstate.log \
	    && grep -q '^LP GATES $(LP_GATES_COUNT) gates attached of $(LP_GATES_COUNT) expected' $(2)/xstate.log; then \
	    echo "$(3): XSTATE PASS, LP GATES PASS, $$(grep -h '^LP GATES [0-9]* gates attached of' $(2)/xstate.log | sed 's/^LP GATES //')"; \
	else \
	    grep -m 6 'FAIL\|rror\| is [01]*[xz]' $(2)/xstate.log || tail -n 12 $(2)/xstate.log; \
	    echo "$(3): FAIL, exit $$status ($(2)/xstate.log)"; exit 1; \
	fi
endef

lp-gates-xstate: $(LP_SRC)/applied
	$(call lp_gates_xstate,$(LP_SRC),$(LP_GATES_OUT)/xstate,$@)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# One copy of the derivative opens each landing gate on the read pin
# register, one edge early, and its workload run must break the landing
# rule. Another leaves the landed register without its reset, so the four
# gates' enables are unknown while the core is in reset, and the four-state
# run must find them. Second runs that go on past the fault show the
# benches' own verdicts.
LP_GATES_SELFTEST := $(LP_GATES_OUT)/selftest
LP_GATES_EARLY    := $(LP_BENCH_DIR)/gates_selftest.patch
LP_GATES_UNRESET  := $(LP_BENCH_DIR)/gates_selftest_reset.patch

$(LP_GATES_SELFTEST)/early/applied: $(LP_SRC)/applied $(LP_GATES_EARLY)
$(LP_GATES_SELFTEST)/unreset/applied: $(LP_SRC)/applied $(LP_GATES_UNRESET)
$(LP_GATES_SELFTEST)/early/applied $(LP_GATES_SELFTEST)/unreset/applied:
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(lastword $^) || { echo "lp-gates-selftest: $(lastword $^) does not apply"; exit 1; }
	touch $@

$(LP_GATES_SELFTEST)/verilator/bench: $(LP_GATES_SELFTEST)/early/applied $(LP_GATES_FILE)
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LP_GATES_SELFTEST)/early) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE))

lp-gates-selftest: $(LP_GATES_SELFTEST)/verilator/bench $(LP_GATES_SELFTEST)/unreset/applied $(LP_GATES_OUT)/runs.txt
	@grep '^workload ' $(LP_GATES_OUT)/runs.txt > $(LP_GATES_SELFTEST)/runs.txt
	@mkdir -p $(LP_GATES_SELFTEST)/stop $(LP_GATES_SELFTEST)/go_on
	@$(call lp_run_list,$<,$(LP_GATES_SELFTEST)/runs.txt,$(LP_GATES_SELFTEST)/stop,+lp_gates_idle_ok)
	@$(call lp_run_list,$<,$(LP_GATES_SELFTEST)/runs.txt,$(LP_GATES_SELFTEST)/go_on,+lp_gates_idle_ok +lp_gates_go_on)
	@if ( $(call lp_gates_verdict,$(LP_GATES_SELFTEST)/runs.txt,$(LP_GATES_SELFTEST)/stop,lp-gates) ) \
	    > $(LP_GATES_SELFTEST)/stop.verdict 2>&1; then \
	    cat $(LP_GATES_SELFTEST)/stop.verdict; echo "$@: FAIL, a landing gate opened one edge early passed"; exit 1; fi
	@grep -q 'LP GATES FAIL u_sample_store.pair\[[0-2]\].u_landing_gate ' $(LP_GATES_SELFTEST)/stop/workload.log \
	    || { cat $(LP_GATES_SELFTEST)/stop.verdict; echo "$@: FAIL, the landing rule was not broken"; exit 1; }
	@grep -h -m 1 'LP GATES FAIL' $(LP_GATES_SELFTEST)/stop/workload.log
	@echo "bench alone on the early landing gates: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $(LP_GATES_SELFTEST)/go_on/workload.log | tail -n 1 || echo 'no verdict')"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-gates-xstate LP_SRC=$(LP_GATES_SELFTEST)/unreset LP_GATES_OUT=$(LP_GATES_SELFTEST)/unreset_run \
	    -o $(LP_GATES_SELFTEST)/unreset/applied > $(LP_GATES_SELFTEST)/unreset.log 2>&1; then \
	    cat $(LP_GATES_SELFTEST)/unreset.log; echo "$@: FAIL, enables unknown in reset passed the four-state run"; exit 1; fi
	@grep -q 'LP GATES FAIL u_sample_store.pair\[[0-2]\].u_landing_gate .*GATE is x' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log \
	    || { cat $(LP_GATES_SELFTEST)/unreset.log; echo "$@: FAIL, the unknown landing enables were not found"; exit 1; }
	@grep -h -m 1 'LP GATES FAIL' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log
	@echo "four-state bench alone on the unreset enables: $$(grep -h '^XSTATE PASS\|XSTATE FAIL' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log | tail -n 1 || echo 'no verdict')"
	@echo "$@: the early landing gates and the unknown enables fail the checker"
