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

# Jobs of these checks, for Verilator builds and runs alike. Each build
# spends most of its time compiling the bench's main initial block, one
# C++ function that no job count splits, so the benches are built side by
# side and share the jobs. That function takes about 120 s at the
# compiler's -Os and 17 s at -O0, which slows the runs about five times
# and still saves more than it costs.
LP_SIM_JOBS   ?= 12
LP_SIM_OPT    ?= -O0
LP_BUILD_JOBS ?= $(LP_SIM_JOBS)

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

# One Verilator build of the locked bench with the extra files. The job
# options come after the common flags, which they override.
# $(call lp_verilate,OUTPUT,FILES)
define lp_verilate
	rm -rf $(dir $(1))obj
	$(VERILATOR) $(VERILATOR_FLAGS) --build-jobs $(LP_BUILD_JOBS) --verilate-jobs $(LP_BUILD_JOBS) \
	    -MAKEFLAGS "OPT_FAST=$(LP_SIM_OPT) OPT_SLOW=$(LP_SIM_OPT) OPT_GLOBAL=$(LP_SIM_OPT)" \
	    $(addprefix -D,$(SIM_DEFINES)) --top-module rdp_tb \
	    --Mdir $(dir $(1))obj -o $(abspath $(1)) $(SIM_CELL_MODELS) $(2) > $(dir $(1))build.log 2>&1 \
	    || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

# Runs a list side by side, one line each: name, bench, then plusargs.
# $(call lp_run_list,LIST,FOLDER)
define lp_run_list
	mkdir -p $(2) && rm -f $(2)/*.log $(2)/*.status
	xargs -P $(LP_SIM_JOBS) -L 1 sh -c 'name=$$1; bench=$$2; shift 2; start=$$(date +%s); \
	    timeout $(LP_RUN_LIMIT) $$bench +verilator+seed+1 "$$@" > $(2)/$$name.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(2)/$$name.status' run < $(1)
endef

# A list of the runs in RUNS for one bench, each name with a prefix and
# each line with the extra plusargs at its end
# $(call lp_list,RUNS,BENCH,PREFIX,EXTRA_PLUSARGS)
lp_list = awk -v prefix="$(3)" -v bench=$(abspath $(2)) -v extra="$(4)" \
    '{ $$1 = prefix $$1 " " bench; print $$0 (extra == "" ? "" : " " extra) }' $(1)

# ============================================================================
# Benches
# ============================================================================

# The benches of the goals given are built side by side in a second make,
# each with its share of the jobs, before the first goal runs anything. A
# bench that a goal needs is still its prerequisite, so a goal reached
# another way builds its benches one at a time.
LOCKSTEP_OUT          := $(BUILD)/lp/lockstep
LP_GATES_OUT          := $(BUILD)/lp/gates
LP_FAULTS             := $(BUILD)/lp/faults
LOCKSTEP_BENCH        := $(LOCKSTEP_OUT)/verilator/bench
LP_GATES_BENCH        := $(LP_GATES_OUT)/verilator/bench
LP_FAULTS_LOCKSTEP    := $(LP_FAULTS)/lockstep/bench
LP_FAULTS_GATES       := $(LP_FAULTS)/gates/bench
LP_GATES_FILE         := $(LP_BENCH_DIR)/rdp_lp_gates.sv

lp_benches_lp-lockstep          := $(LOCKSTEP_BENCH)
lp_benches_lp-lockstep-selftest := $(LP_FAULTS_LOCKSTEP)
lp_benches_lp-gates             := $(LP_GATES_BENCH)
lp_benches_lp-gates-selftest    := $(LP_FAULTS_GATES) $(LP_FAULTS_LOCKSTEP)
LP_BENCHES := $(sort $(foreach goal,$(MAKECMDGOALS),$(lp_benches_$(goal))))

# Under make -j the goals' prerequisites are taken in order, so that no
# bench is built by both makes at once.
.NOTPARALLEL: lp-lockstep lp-lockstep-selftest lp-gates lp-gates-selftest

.PHONY: lp-benches
lp-benches:
	@$(if $(LP_BENCHES),jobs=$$(( $(LP_SIM_JOBS) / $(words $(LP_BENCHES)) )); [ $$jobs -gt 0 ] || jobs=1; \
	    $(MAKE) --no-print-directory --output-sync=target -j $(words $(LP_BENCHES)) LP_BUILD_JOBS=$$jobs $(LP_BENCHES))

# ============================================================================
# Lockstep against release 1.1
# ============================================================================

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

$(LOCKSTEP_BENCH): $(LOCKSTEP_OUT)/inputs.sha256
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
lp-lockstep: lp-benches $(LOCKSTEP_BENCH) $(LOCKSTEP_OUT)/runs.txt
	@$(call lp_list,$(LOCKSTEP_OUT)/runs.txt,$(LOCKSTEP_BENCH),,) > $(LOCKSTEP_OUT)/list.txt
	@$(call lp_run_list,$(LOCKSTEP_OUT)/list.txt,$(LOCKSTEP_OUT)/runs)
	@{ $(call lockstep_verdict,$(LOCKSTEP_OUT)/runs.txt,$(LOCKSTEP_OUT)/runs,$@); } | tee $(LOCKSTEP_OUT)/summary.txt

# ============================================================================
# Faulty copy for the self-tests
# ============================================================================

# One copy of the derivative holds every fault of the two self-tests, each
# off unless its plusarg +lp_fault_NAME is given, so that two builds serve
# them all. Without a plusarg the copy behaves as the derivative.
LP_FAULT_PATCHES := $(addprefix $(LP_BENCH_DIR)/,lockstep_selftest.patch gates_selftest.patch \
                      gates_selftest_absolute.patch gates_selftest_hypothesis.patch gates_selftest_unload.patch \
                      gates_selftest_sum_landing.patch gates_selftest_reset_pulse.patch)

$(LP_FAULTS)/applied: $(LP_SRC)/applied $(LP_FAULT_PATCHES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	@for fault in $(LP_FAULT_PATCHES); do \
	    patch -s -p1 -d $(@D) < $$fault || { echo "lp-faults: $$fault does not apply"; exit 1; }; done
	touch $@

# Each bench of the copy is built again whenever its counterpart of the
# derivative is.
$(LP_FAULTS_LOCKSTEP): $(LP_FAULTS)/applied $(LOCKSTEP_OUT)/inputs.sha256
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LOCKSTEP_RELEASE)) $(call lp_rtl_files,$(LP_FAULTS)) \
	    $(LP_TB_FILES) $(LOCKSTEP_FILE))

$(LP_FAULTS_GATES): $(LP_FAULTS)/applied $(LP_GATES_OUT)/inputs.sha256
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LP_FAULTS)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE))

# ----------------------------------------------------------------------------
# Lockstep self-test
# ----------------------------------------------------------------------------

# The renaming must refuse a list without rdp_lag.sv, whose module the
# correlator instantiates. With +lp_fault_tlast the faulty copy raises
# m_axis_tlast for one cycle, the first after the first transfer in which
# TVALID is low, which the bench does not read: the lockstep's workload run
# must stop on m_axis_tlast, and a second run that goes on past the
# difference shows the bench's own verdict.
LOCKSTEP_SELFTEST := $(LOCKSTEP_OUT)/selftest

lp-lockstep-selftest: lp-benches $(LP_FAULTS_LOCKSTEP) $(LOCKSTEP_OUT)/runs.txt
	@rm -rf $(LOCKSTEP_SELFTEST) && mkdir -p $(LOCKSTEP_SELFTEST)/missing
	@cp -r $(ECO_SRC)/rtl $(LOCKSTEP_SELFTEST)/missing/
	@sed -i '/rdp_lag\.sv/d' $(LOCKSTEP_SELFTEST)/missing/rtl/files.f
	@if $(PYTHON) scripts/rename_modules.py $(LOCKSTEP_SELFTEST)/missing $(LOCKSTEP_SUFFIX) $(LOCKSTEP_SELFTEST)/missing/out \
	    > $(LOCKSTEP_SELFTEST)/missing.log 2>&1; then echo "$@: FAIL, a list without rdp_lag.sv was renamed"; exit 1; fi
	@grep -q 'no declaration for module rdp_lag' $(LOCKSTEP_SELFTEST)/missing.log \
	    || { cat $(LOCKSTEP_SELFTEST)/missing.log; echo "$@: FAIL, the renaming failed for another reason"; exit 1; }
	@cat $(LOCKSTEP_SELFTEST)/missing.log
	@grep '^workload ' $(LOCKSTEP_OUT)/runs.txt > $(LOCKSTEP_SELFTEST)/runs.txt
	@{ $(call lp_list,$(LOCKSTEP_SELFTEST)/runs.txt,$(LP_FAULTS_LOCKSTEP),stop_,+lp_fault_tlast); \
	   $(call lp_list,$(LOCKSTEP_SELFTEST)/runs.txt,$(LP_FAULTS_LOCKSTEP),go_on_,+lp_fault_tlast +lockstep_go_on); } \
	    > $(LOCKSTEP_SELFTEST)/list.txt
	@$(call lp_run_list,$(LOCKSTEP_SELFTEST)/list.txt,$(LOCKSTEP_SELFTEST)/runs)
	@sed 's/^/stop_/' $(LOCKSTEP_SELFTEST)/runs.txt > $(LOCKSTEP_SELFTEST)/stop.txt
	@if ( $(call lockstep_verdict,$(LOCKSTEP_SELFTEST)/stop.txt,$(LOCKSTEP_SELFTEST)/runs,lp-lockstep) ) \
	    > $(LOCKSTEP_SELFTEST)/stop.verdict 2>&1; then \
	    cat $(LOCKSTEP_SELFTEST)/stop.verdict; echo "$@: FAIL, the faulty copy passed the lockstep"; exit 1; fi
	@grep -q 'LOCKSTEP FAIL m_axis_tlast ' $(LOCKSTEP_SELFTEST)/runs/stop_workload.log \
	    || { cat $(LOCKSTEP_SELFTEST)/stop.verdict; echo "$@: FAIL, the lockstep did not stop on m_axis_tlast"; exit 1; }
	@grep -h 'LOCKSTEP FAIL' $(LOCKSTEP_SELFTEST)/runs/stop_workload.log | head -n 1
	@echo "bench alone on the faulty copy: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $(LOCKSTEP_SELFTEST)/runs/go_on_workload.log | tail -n 1 || echo 'no verdict'); $$(grep -h '^LOCKSTEP [0-9]' $(LOCKSTEP_SELFTEST)/runs/go_on_workload.log)"
	@echo "$@: the one-cycle TLAST fault fails the lockstep"

# ============================================================================
# Clock gate checker
# ============================================================================

# The locked bench with its own pin checkers, for the unit gates and SRAMs,
# and the checker of the new gates, on every run of the design file. Not
# every run reaches every result entry, so each gate must pulse in one of
# them. The four-state bench runs once more with the checker in Poppy, to
# see every new gate's enable known after reset.

# The 37 gates of the register group table, and the patch's two segment sum
# gates, four magnitude stage gates and three sum store gates
LP_GATES_COUNT ?= 46
LP_GATES_WATCH  = $(ECO_SRC)/tb/rdp_watch.sv
LP_GATES_XSTATE = $(ECO_SRC)/tb/xstate/rdp_xstate_tb.sv

$(LP_GATES_OUT)/inputs.sha256: $(LP_SRC)/applied FORCE
	$(call content_stamp,$(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE) \
	    tools/lockstep.mk,$(shell $(VERILATOR) --version))

$(LP_GATES_BENCH): $(LP_GATES_OUT)/inputs.sha256
	$(call lp_need,lp-gates,$(LP_SRC)/rtl/files.f $(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(SIM_CELL_MODELS))
	@mkdir -p $(@D)
	$(call lp_verilate,$@,$(call lp_rtl_files,$(LP_SRC)) $(LP_TB_FILES) $(LP_GATES_WATCH) $(LP_GATES_FILE))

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
lp-gates: lp-benches $(LP_GATES_BENCH) $(LOCKSTEP_OUT)/runs.txt lp-gates-xstate
	@$(call lp_list,$(LOCKSTEP_OUT)/runs.txt,$(LP_GATES_BENCH),,+lp_gates_idle_ok) > $(LP_GATES_OUT)/list.txt
	@$(call lp_run_list,$(LP_GATES_OUT)/list.txt,$(LP_GATES_OUT)/runs)
	@{ $(call lp_gates_verdict,$(LOCKSTEP_OUT)/runs.txt,$(LP_GATES_OUT)/runs,$@); } | tee $(LP_GATES_OUT)/summary.txt
	@idle=$$(sed -n 's/^LP GATES IDLE //p' $(LP_GATES_OUT)/runs/*.log | tr ' ' '\n' | { grep -v '^none$$' || true; } | sort | uniq -c \
	    | awk -v runs=$$(wc -l < $(LOCKSTEP_OUT)/runs.txt) '$$1 == runs { print $$2 }'); \
	if [ -n "$$idle" ]; then echo "$@: FAIL, gates without a pulse in any run:" $$idle; exit 1; fi
	@echo "$@: PASS, $$(wc -l < $(LOCKSTEP_OUT)/runs.txt) runs and the four-state bench ($(LP_GATES_OUT))"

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
# Gate checker self-test
# ----------------------------------------------------------------------------

# Each fault of the faulty copy in LP_GATES_FAULTS must break the rule of
# the gate that its line names, in its run, and the checker must be the
# first to fail. A second run that goes on past the fault shows the bench's
# own verdict with its pin checkers. A fault marked as leaving the ports
# unchanged must pass that bench and the lockstep on every run of the
# design file, so that the checker alone finds it. Another copy leaves the
# landed register without its reset, so the four gates' enables are unknown
# while the core is in reset, and the four-state run must find them.
LP_GATES_SELFTEST := $(LP_GATES_OUT)/selftest
LP_GATES_FAULTS   := $(LP_BENCH_DIR)/gates_selftest.txt
LP_GATES_UNRESET  := $(LP_BENCH_DIR)/gates_selftest_reset.patch

# Lines of the fault table, without comments and blank lines
lp_fault_table = sed -e '/^\#/d' -e '/^ *$$/d' $(LP_GATES_FAULTS)

$(LP_GATES_SELFTEST)/unreset/applied: $(LP_SRC)/applied $(LP_GATES_UNRESET)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(LP_GATES_UNRESET) || { echo "lp-gates-selftest: $(LP_GATES_UNRESET) does not apply"; exit 1; }
	touch $@

# $(call lp_fault_lists,FOLDER): gates.txt with a stopping run and a run
# that goes on for each fault, lockstep.txt with every run of the design
# file for each fault that leaves the ports unchanged, and list.txt with
# both. The lockstep runs go first, longest first by the edges of the last
# lockstep summary, so that the runs side by side end together.
define lp_fault_lists
	@$(lp_fault_table) | while read -r fault run ports gate; do \
	    grep "^$$run " $(LOCKSTEP_OUT)/runs.txt > $(1)/run.txt \
	        || { echo "lp-gates-selftest: no run $$run in $(LOCKSTEP_OUT)/runs.txt"; exit 1; }; \
	    $(call lp_list,$(1)/run.txt,$(LP_FAULTS_GATES),stop_$${fault}_,+lp_gates_idle_ok +lp_fault_$$fault); \
	    $(call lp_list,$(1)/run.txt,$(LP_FAULTS_GATES),go_on_$${fault}_,+lp_gates_idle_ok +lp_gates_go_on +lp_fault_$$fault); \
	done > $(1)/gates.txt
	@$(lp_fault_table) | while read -r fault run ports gate; do \
	    [ "$$ports" = same ] || continue; \
	    $(call lp_list,$(LOCKSTEP_OUT)/runs.txt,$(LP_FAULTS_LOCKSTEP),$${fault}__,+lp_fault_$$fault); \
	done > $(1)/lockstep.txt
	@test "$$(wc -l < $(1)/gates.txt)" -gt 0 || { echo "lp-gates-selftest: no faults in $(LP_GATES_FAULTS)"; exit 1; }
	@if [ -r $(LOCKSTEP_OUT)/summary.txt ]; then \
	    awk 'NR == FNR { edges[$$1] = $$3; next } { run = $$1; sub(/^.*__/, "", run); print edges[run] + 0, $$0 }' \
	        $(LOCKSTEP_OUT)/summary.txt $(1)/lockstep.txt | sort -s -k 1,1nr | cut -d ' ' -f 2-; \
	else cat $(1)/lockstep.txt; fi > $(1)/list.txt
	@cat $(1)/gates.txt >> $(1)/list.txt
endef

lp-gates-selftest: lp-benches $(LP_FAULTS_GATES) $(LP_FAULTS_LOCKSTEP) $(LP_GATES_SELFTEST)/unreset/applied \
                   $(LOCKSTEP_OUT)/runs.txt $(LP_GATES_FAULTS)
	@rm -rf $(LP_GATES_SELFTEST)/faults && mkdir -p $(LP_GATES_SELFTEST)/faults
	$(call lp_fault_lists,$(LP_GATES_SELFTEST)/faults)
	@$(call lp_run_list,$(LP_GATES_SELFTEST)/faults/list.txt,$(LP_GATES_SELFTEST)/faults/runs)
	@failed=0; folder=$(LP_GATES_SELFTEST)/faults; \
	$(lp_fault_table) | { while read -r fault run ports gate; do \
	    stop=$$folder/runs/stop_$${fault}_$$run; go_on=$$folder/runs/go_on_$${fault}_$$run; \
	    read status seconds < $$stop.status; \
	    first=$$(grep -m 1 -o 'LP GATES FAIL .*' $$stop.log || echo "exit $$status, no broken rule"); \
	    echo "$$fault, $$run: $$first"; \
	    if [ "$$status" -eq 0 ] || ! echo "$$first" | grep -q "^LP GATES FAIL $$gate "; then \
	        echo "    FAIL, the first broken rule is not the one of $$gate"; failed=$$((failed + 1)); fi; \
	    read status seconds < $$go_on.status; \
	    bench=$$(grep -h '^BENCH PASS\|^BENCH FAIL' $$go_on.log | tail -n 1 || echo 'no verdict'); \
	    echo "    bench alone: $$bench, $$(grep -c 'PIN FAIL' $$go_on.log) pin check failures"; \
	    [ "$$ports" = same ] || continue; \
	    if [ "$$status" -ne 0 ] || ! grep -q '^BENCH PASS' $$go_on.log || grep -q 'BENCH FAIL\|PIN FAIL\|%Error\|%Fatal' $$go_on.log; then \
	        echo "    FAIL, the bench alone does not pass"; failed=$$((failed + 1)); fi; \
	    grep "^$${fault}__" $$folder/lockstep.txt > $$folder/lockstep_$$fault.txt; \
	    if ( $(call lockstep_verdict,$$folder/lockstep_$$fault.txt,$$folder/runs,lockstep) ) > $$folder/lockstep_$$fault.verdict 2>&1; then \
	        echo "    lockstep: $$(tail -n 1 $$folder/lockstep_$$fault.verdict | sed 's/^lockstep: //')"; \
	    else \
	        grep -A 1 ' FAIL ' $$folder/lockstep_$$fault.verdict | head -n 4; \
	        echo "    FAIL, the fault changes a port"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lp-gates-selftest: FAIL in $$failed of its checks ($$folder)"; exit 1; fi; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-gates-xstate LP_SRC=$(LP_GATES_SELFTEST)/unreset LP_GATES_OUT=$(LP_GATES_SELFTEST)/unreset_run \
	    -o $(LP_GATES_SELFTEST)/unreset/applied > $(LP_GATES_SELFTEST)/unreset.log 2>&1; then \
	    cat $(LP_GATES_SELFTEST)/unreset.log; echo "$@: FAIL, enables unknown in reset passed the four-state run"; exit 1; fi
	@grep -q 'LP GATES FAIL u_sample_store.pair\[[0-2]\].u_landing_gate .*GATE is x' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log \
	    || { cat $(LP_GATES_SELFTEST)/unreset.log; echo "$@: FAIL, the unknown landing enables were not found"; exit 1; }
	@grep -h -m 1 'LP GATES FAIL' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log
	@echo "four-state bench alone on the unreset enables: $$(grep -h '^XSTATE PASS\|XSTATE FAIL' $(LP_GATES_SELFTEST)/unreset_run/xstate/xstate.log | tail -n 1 || echo 'no verdict')"
	@echo "$@: $$($(lp_fault_table) | wc -l) faulty enables and the unknown enables fail the checker"
