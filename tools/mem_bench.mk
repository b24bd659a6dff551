# ============================================================================
# mem_bench.mk : bench, lockstep, mutants and coverage of release 1.7
# ============================================================================

# The derivative's bench is release 1.5's with its own copies of the four
# files that encode the sample store. Verilator builds and runs it on the
# patched copy MEM_SRC, which flow/mem.mk makes, and Poppy runs the
# four-state bench and the netlist.
MEM_BENCH_DIR  := mem/bench
MEM_BENCH_OUT  := $(MEM_DIR)/bench
MEM_SIM_JOBS   ?= 4
MEM_SIM_OPT    ?= -O0
MEM_BUILD_JOBS ?= $(MEM_SIM_JOBS)
MEM_RUN_LIMIT  ?= 600

# Cell models with the derivative's macros, and with release 1.5's sample
# macro as well for the lockstep
MEM_SIM_MODELS  := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v \
                   $(foreach cell,$(MEM_SRAMS),$(PLATFORM_DIR)/verilog/$(cell).v) \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MEM_BOTH_MODELS := $(MEM_SIM_MODELS) $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

# Each copy and the locked file that it follows
MEM_COPIES               := rdp_tb rdp_watch rdp_xstate_tb rdp_lp_gates
MEM_LOCKED_rdp_tb        := $(MECO_SRC)/tb/rdp_tb.sv
MEM_LOCKED_rdp_watch     := $(MECO_SRC)/tb/rdp_watch.sv
MEM_LOCKED_rdp_xstate_tb := $(MECO_SRC)/tb/xstate/rdp_xstate_tb.sv
MEM_LOCKED_rdp_lp_gates  := lp/bench/rdp_lp_gates.sv

# The derivative's bench in the order of the sign-off's extra bench, and the
# design file's bench, which judges nothing structural
MEM_BENCH_FILES  := $(MEM_SRC)/tb/rdp_reference.sv $(MEM_SRC)/tb/rdp_pins.sv $(MEM_BENCH_DIR)/rdp_watch.sv \
                    $(MEM_BENCH_DIR)/rdp_lp_gates.sv $(MEM_BENCH_DIR)/rdp_mem_ties.sv $(MEM_BENCH_DIR)/rdp_tb.sv
MEM_DESIGN_FILES := $(MEM_SRC)/tb/rdp_reference.sv $(MEM_SRC)/tb/rdp_pins.sv $(MEM_SRC)/tb/rdp_tb.sv
MEM_XSTATE_BENCH := $(MEM_BENCH_DIR)/rdp_xstate_tb.sv

# Release 1.5's 46 gates less the third pair's landing gate
MEM_GATES_COUNT ?= 45

# Files of a copy's rtl/files.f, with the copy's folder in front
# $(call mem_rtl_files,FOLDER)
mem_rtl_files = $(addprefix $(1)/,$(shell sed -e 's://.*::' $(1)/rtl/files.f 2>/dev/null))

# Fails with the names of the inputs that are missing.
# $(call mem_need,TARGET,FILES)
define mem_need
	@missing=""; for file in $(2); do [ -r "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): FAIL, cannot read$$missing"; exit 1; fi
endef

# A bench is built again when its files or these settings change.
MEM_BUILD_SETTINGS = $(shell $(VERILATOR) --version) $(VERILATOR_FLAGS) $(SIM_DEFINES) $(MEM_SIM_OPT)

# One Verilator build of a bench. The job options come after the common
# flags, which they override, and -O0 keeps the bench's one large initial
# block from dominating the build.
# $(call mem_verilate,OUTPUT,MODELS,FILES,EXTRA_OPTIONS)
define mem_verilate
	rm -rf $(dir $(1))obj
	$(VERILATOR) $(VERILATOR_FLAGS) --build-jobs $(MEM_BUILD_JOBS) --verilate-jobs $(MEM_BUILD_JOBS) \
	    -MAKEFLAGS "OPT_FAST=$(MEM_SIM_OPT) OPT_SLOW=$(MEM_SIM_OPT) OPT_GLOBAL=$(MEM_SIM_OPT)" \
	    $(addprefix -D,$(SIM_DEFINES)) --top-module rdp_tb $(4) \
	    --Mdir $(dir $(1))obj -o $(abspath $(1)) $(2) $(3) > $(dir $(1))build.log 2>&1 \
	    || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

# Runs a list side by side, one line each: name, bench, then plusargs.
# $(call mem_run_list,LIST,FOLDER)
define mem_run_list
	mkdir -p $(2) && rm -f $(2)/*.log $(2)/*.status
	xargs -P $(MEM_SIM_JOBS) -L 1 sh -c 'name=$$1; bench=$$2; shift 2; start=$$(date +%s); \
	    timeout $(MEM_RUN_LIMIT) $$bench +verilator+seed+1 "$$@" > $(2)/$$name.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(2)/$$name.status' run < $(1)
endef

# A list of the runs in RUNS for one bench, each name with a prefix and
# each line with the extra plusargs at its end
# $(call mem_list,RUNS,BENCH,PREFIX,EXTRA_PLUSARGS)
mem_list = awk -v prefix="$(3)" -v bench=$(abspath $(2)) -v extra="$(4)" \
    '{ $$1 = prefix $$1 " " bench; print $$0 (extra == "" ? "" : " " extra) }' $(1)

# ============================================================================
# Runs
# ============================================================================

# The runs of release 1.5's extra bench in its sign-off configuration, and
# those of the derivative's design file, with the derivative's paths. The
# lockstep takes both lists, whose only difference is the design file's
# one run of all eight STATUS.DETECTED tests.
MEM_EXTRA_TOML   := signoff/rdp_meco.toml
MEM_RUNS         := $(MEM_BENCH_OUT)/runs.txt
MEM_DESIGN_RUNS  := $(MEM_BENCH_OUT)/design_runs.txt
MEM_ALL_RUNS     := $(MEM_BENCH_OUT)/all_runs.txt

mem_extra_plusargs = $(PYTHON) -c 'import sys, tomllib; \
    benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
    print("\n".join(line.replace("build/meco/src/", sys.argv[2] + "/") for bench in benches for line in bench["plusargs"]))' \
    $(MEM_EXTRA_TOML) $(MEM_SRC)

mem_design_plusargs = $(PYTHON) -c 'import json, sys; \
    bench = json.load(open(sys.argv[1]))["bench"]; \
    print("\n".join(bench["plusargs"]).replace("build/mem/src/", sys.argv[2] + "/"))' \
    $(MEM_DESIGN) $(MEM_SRC)

# Runs named after their test and seed; a list must not be empty or repeat
# a name.
# $(call mem_name_runs,PLUSARGS,OUTPUT)
define mem_name_runs
	@mkdir -p $(dir $(2))
	@$(1) | awk 'NF { name = ""; seed = ""; for (i = 1; i <= NF; i++) { if ($$i ~ /^\+test=/) name = substr($$i, 7); \
	    if ($$i ~ /^\+seed=/) seed = "_" substr($$i, 7) } print name seed " " $$0 }' > $(2).new
	@test "$$(wc -l < $(2).new)" -gt 0 || { echo "mem: no runs for $(2)"; rm -f $(2).new; exit 1; }
	@test "$$(cut -d ' ' -f 1 $(2).new | sort -u | wc -l)" -eq "$$(wc -l < $(2).new)" \
	    || { echo "mem: run names repeat in $(2)"; rm -f $(2).new; exit 1; }
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

$(MEM_RUNS): $(MEM_EXTRA_TOML) $(MEM_SRC)/applied FORCE
	$(call mem_name_runs,$(mem_extra_plusargs),$@)

$(MEM_DESIGN_RUNS): $(MEM_DESIGN) $(MEM_SRC)/applied FORCE
	$(call mem_name_runs,$(mem_design_plusargs),$@)

$(MEM_ALL_RUNS): $(MEM_RUNS) $(MEM_DESIGN_RUNS)
	@awk '!seen[$$1]++' $(MEM_DESIGN_RUNS) $(MEM_RUNS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A bench run passes with BENCH PASS, every checker's pass line and the
# gate count, and no failure line of any checker.
MEM_FAIL_WORDS := BENCH FAIL\|PIN FAIL\|LP GATES FAIL\|MEM TIES FAIL\|LOCKSTEP FAIL\|pins not watched\|%Error\|%Fatal

# $(call mem_bench_passed,LOG,STATUS): shell condition
# It is written with double quotes alone, to stand inside sh -c '...'.
mem_bench_passed = [ "$(2)" -eq 0 ] && grep -q "^BENCH PASS" $(1) && grep -q "^LP GATES PASS" $(1) \
    && grep -q "^MEM TIES PASS" $(1) && grep -q "^LP GATES $(MEM_GATES_COUNT) gates attached of $(MEM_GATES_COUNT) expected" $(1) \
    && ! grep -q "$(MEM_FAIL_WORDS)" $(1)

# ============================================================================
# Copies against their locked files
# ============================================================================

# Each copy differs from its locked file in the lines of its .diff alone.
# The hunks are compared, so the labels and the heading do not count.
# $(call mem_diff_check,LOCKED,COPY,EXPECTED,OUTPUT): shell, exit 1 on a
# difference outside the expected lines
define mem_diff_check
[ -r $(1) ] && [ -r $(2) ] && [ -r $(3) ] || { echo "mem-bench-diff: FAIL, cannot read $(1), $(2) or $(3)"; exit 1; }; \
status=0; diff -U0 --label $(1) --label $(2) $(1) $(2) > $(4) || status=$$?; \
[ $$status -le 1 ] || { echo "mem-bench-diff: FAIL, diff exit $$status on $(2)"; exit 1; }; \
cat $(4); \
sed -n '/^@@/,$$p' $(3) > $(4).expected; sed -n '/^@@/,$$p' $(4) > $(4).found; \
[ -s $(4).expected ] || { echo "mem-bench-diff: FAIL, no lines listed in $(3)"; exit 1; }; \
if cmp -s $(4).expected $(4).found; then \
    echo "$(2): $$(grep -c '^-' $(4).found || true) lines of $(1) replaced by $$(grep -c '^+' $(4).found || true), as $(3) lists"; \
else \
    echo "mem-bench-diff: FAIL, $(2) differs from $(1) outside the lines of $(3):"; \
    diff $(4).expected $(4).found | sed 's/^/    /' | head -n 20; exit 1; \
fi
endef

MEM_DIFF_OUT := $(MEM_BENCH_OUT)/diff

.PHONY: mem-bench-diff mem-bench-diff-selftest mem-bench-diff-record
mem-bench-diff: $(MECO_SRC)/applied
	@mkdir -p $(MEM_DIFF_OUT)
	@$(foreach copy,$(MEM_COPIES),( $(call mem_diff_check,$(MEM_LOCKED_$(copy)),$(MEM_BENCH_DIR)/$(copy).sv,$(MEM_BENCH_DIR)/$(copy).diff,$(MEM_DIFF_OUT)/$(copy).diff) ) &&) true
	@echo "$@: PASS, $(words $(MEM_COPIES)) copies differ from their locked files in their listed lines alone"

# A copy of the SRAM checkers with one more line changed must fail.
mem-bench-diff-selftest: $(MECO_SRC)/applied
	@rm -rf $(MEM_DIFF_OUT)/selftest && mkdir -p $(MEM_DIFF_OUT)/selftest
	@sed -e 's/^  always @(posedge clk) edges <= edges + 1;$$/  always @(posedge clk) edges <= edges + 2;/' \
	    $(MEM_BENCH_DIR)/rdp_watch.sv > $(MEM_DIFF_OUT)/selftest/rdp_watch.sv
	@! cmp -s $(MEM_BENCH_DIR)/rdp_watch.sv $(MEM_DIFF_OUT)/selftest/rdp_watch.sv \
	    || { echo "$@: FAIL, the extra change matched nothing"; exit 1; }
	@if ( $(call mem_diff_check,$(MEM_LOCKED_rdp_watch),$(MEM_DIFF_OUT)/selftest/rdp_watch.sv,$(MEM_BENCH_DIR)/rdp_watch.diff,$(MEM_DIFF_OUT)/selftest/rdp_watch.diff) ) \
	    > $(MEM_DIFF_OUT)/selftest/check.log 2>&1; then \
	    cat $(MEM_DIFF_OUT)/selftest/check.log; echo "$@: FAIL, a copy with one more changed line passed"; exit 1; fi
	@grep -A 20 'mem-bench-diff: FAIL' $(MEM_DIFF_OUT)/selftest/check.log
	@echo "$@: a copy of rdp_watch.sv with one more changed line fails mem-bench-diff"

# Writes each .diff from the present copies, for a change of the tables
# alone.
# $(call mem_diff_record,COPY,LOCKED)
define mem_diff_record
{ printf '%s\n' "# ============================================================================" \
      "# $(1).diff : table lines of the derivative's $(1).sv" \
      "# ============================================================================" \
      "# Written by make mem-bench-diff-record and compared by make mem-bench-diff."; \
  diff -U0 --label $(2) --label $(MEM_BENCH_DIR)/$(1).sv $(2) $(MEM_BENCH_DIR)/$(1).sv || [ $$? -eq 1 ]; } \
    > $(MEM_BENCH_DIR)/$(1).diff; \
echo "$(MEM_BENCH_DIR)/$(1).diff: $$(grep -c '^@@' $(MEM_BENCH_DIR)/$(1).diff) hunks"
endef

mem-bench-diff-record:
	@$(foreach copy,$(MEM_COPIES),$(call mem_diff_record,$(copy),$(MEM_LOCKED_$(copy))) &&) true

# ============================================================================
# Derivative's bench
# ============================================================================

# Every run of the sign-off's extra bench with the copies, the tie-off
# checker and release 1.5's reference and pin package, then the four-state
# bench copy with the gate checker. Every gate must pulse in one run.
MEM_BENCH_BUILD := $(MEM_BENCH_OUT)/bench/verilator/bench
MEM_BENCH_RUNS  := $(MEM_BENCH_OUT)/bench/runs

$(MEM_BENCH_OUT)/bench/inputs.sha256: $(MEM_SRC)/applied FORCE
	$(call content_stamp,$(call mem_rtl_files,$(MEM_SRC)) $(MEM_BENCH_FILES) $(MEM_SIM_MODELS),$(MEM_BUILD_SETTINGS))

$(MEM_BENCH_BUILD): $(MEM_BENCH_OUT)/bench/inputs.sha256
	$(call mem_need,mem-bench,$(call mem_rtl_files,$(MEM_SRC)) $(MEM_BENCH_FILES) $(MEM_SIM_MODELS))
	@mkdir -p $(@D)
	$(call mem_verilate,$@,$(MEM_SIM_MODELS),$(call mem_rtl_files,$(MEM_SRC)) $(MEM_BENCH_FILES))

# $(call mem_bench_verdict,RUNS,FOLDER,PREFIX,TARGET)
define mem_bench_verdict
failed=0; printf '%-22s %-7s %8s %s\n' run verdict seconds "gates attached, edges judged, pulses"; \
while read name arguments; do \
    log=$(2)/$(3)$$name.log; read status seconds < $(2)/$(3)$$name.status; \
    if $(call mem_bench_passed,$$log,$$status); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf '%-22s %-7s %8s %s\n' $$name $$verdict $$seconds "$$(sed -n 's/^LP GATES \([0-9]* gates attached of [0-9]*\) expected, \([0-9]*\) core edges judged, \([0-9]*\) pulses/\1, \2, \3/p' $$log)"; \
    if [ $$verdict = FAIL ]; then grep -m 3 '$(MEM_FAIL_WORDS)' $$log | sed 's/^/    /' || echo "    exit $$status, a pass line is missing"; fi; \
done < $(1); \
if [ $$failed -ne 0 ]; then echo "$(4): FAIL in $$failed of $$(wc -l < $(1)) runs ($(2))"; exit 1; fi
endef

.PHONY: mem-bench mem-four-state-rtl
mem-bench: $(MEM_BENCH_BUILD) $(MEM_RUNS) mem-four-state-rtl
	@$(call mem_list,$(MEM_RUNS),$(MEM_BENCH_BUILD),,) > $(MEM_BENCH_OUT)/bench/list.txt
	@$(call mem_run_list,$(MEM_BENCH_OUT)/bench/list.txt,$(MEM_BENCH_RUNS))
	@{ $(call mem_bench_verdict,$(MEM_RUNS),$(MEM_BENCH_RUNS),,$@); } | tee $(MEM_BENCH_OUT)/bench/summary.txt
	@idle=$$(sed -n 's/^LP GATES IDLE //p' $(MEM_BENCH_RUNS)/*.log | tr ' ' '\n' | { grep -v '^none$$' || true; } | sort | uniq -c \
	    | awk -v runs=$$(wc -l < $(MEM_RUNS)) '$$1 == runs { print $$2 }'); \
	if [ -n "$$idle" ]; then echo "$@: FAIL, gates without a pulse in any run:" $$idle | tee -a $(MEM_BENCH_OUT)/bench/summary.txt; exit 1; fi
	@echo "$@: PASS, $$(wc -l < $(MEM_RUNS)) runs of $(MEM_EXTRA_TOML)'s extra bench and the four-state bench ($(MEM_BENCH_OUT)/bench)" \
	    | tee -a $(MEM_BENCH_OUT)/bench/summary.txt

# The four-state bench copy from X on the RTL, with the gate checker
MEM_CHECKS_OUT := $(MEM_BENCH_OUT)/checks

mem-four-state-rtl: $(MEM_SRC)/applied
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state-rtl \
	    RTL_LIST=$(MEM_SRC)/rtl/files.f RTL_FILES="$(call mem_rtl_files,$(MEM_SRC))" \
	    XSTATE_BENCH=$(MEM_XSTATE_BENCH) XSTATE_EXTRA=$(MEM_BENCH_DIR)/rdp_lp_gates.sv XSTATE_PLUSARGS=+lp_gates_idle_ok \
	    CHECKS_MODELS="$(MEM_SIM_MODELS)" CHECKS_OUT=$(MEM_CHECKS_OUT)/rtl
	@log=$(MEM_CHECKS_OUT)/rtl/xstate/rtl.log; \
	grep -q '^LP GATES PASS' $$log && grep -q '^LP GATES $(MEM_GATES_COUNT) gates attached of $(MEM_GATES_COUNT) expected' $$log \
	    || { grep -m 3 'LP GATES' $$log; echo "$@: FAIL, the gate checker did not pass ($$log)"; exit 1; }
	@grep -h 'cells watched\|^LP GATES [0-9]' $(MEM_CHECKS_OUT)/rtl/xstate/rtl.log

# ============================================================================
# Locked checkers on the derivative
# ============================================================================

# Release 1.5's structural checkers run once on the derivative, as the
# sign-off's extra bench holds them, and each alone beside the copies of
# the other two, so that every failure is traced to its file. Each build
# must fail every run. Failure lines are counted by kind, with the numbers
# in them replaced by N; the checkers print at most 30, 10 and 20 lines.
MEM_LOCKED_OUT  := $(MEM_BENCH_OUT)/locked
MEM_LOCKED_SETS := all rdp_tb rdp_watch rdp_lp_gates

mem_locked_files_all          := $(MEM_SRC)/tb/rdp_reference.sv $(MEM_SRC)/tb/rdp_pins.sv $(MEM_LOCKED_rdp_watch) \
                                 $(MEM_LOCKED_rdp_lp_gates) $(MEM_LOCKED_rdp_tb)
mem_locked_files_rdp_tb       := $(filter-out $(MEM_BENCH_DIR)/rdp_tb.sv,$(MEM_BENCH_FILES)) $(MEM_LOCKED_rdp_tb)
mem_locked_files_rdp_watch    := $(patsubst $(MEM_BENCH_DIR)/rdp_watch.sv,$(MEM_LOCKED_rdp_watch),$(MEM_BENCH_FILES))
mem_locked_files_rdp_lp_gates := $(patsubst $(MEM_BENCH_DIR)/rdp_lp_gates.sv,$(MEM_LOCKED_rdp_lp_gates),$(MEM_BENCH_FILES))

$(MEM_LOCKED_OUT)/%/inputs.sha256: $(MEM_SRC)/applied FORCE
	$(call content_stamp,$(call mem_rtl_files,$(MEM_SRC)) $(mem_locked_files_$*) $(MEM_BOTH_MODELS),$(MEM_BUILD_SETTINGS))

# The locked binds name the 256x64 macro, so its model is read as well.
$(MEM_LOCKED_OUT)/%/verilator/bench: $(MEM_LOCKED_OUT)/%/inputs.sha256
	$(call mem_need,mem-locked-checkers,$(mem_locked_files_$*) $(MEM_BOTH_MODELS))
	@mkdir -p $(@D)
	$(call mem_verilate,$@,$(MEM_BOTH_MODELS),$(call mem_rtl_files,$(MEM_SRC)) $(mem_locked_files_$*))

.PRECIOUS: $(MEM_LOCKED_OUT)/%/inputs.sha256 $(MEM_LOCKED_OUT)/%/verilator/bench

MEM_LOCKED_BENCHES := $(foreach set,$(MEM_LOCKED_SETS),$(MEM_LOCKED_OUT)/$(set)/verilator/bench)

.PHONY: mem-locked-checkers mem-locked-benches
mem-locked-benches:
	@$(MAKE) --no-print-directory --output-sync=target -j $(words $(MEM_LOCKED_SETS)) MEM_BUILD_JOBS=1 $(MEM_LOCKED_BENCHES)

mem-locked-checkers: mem-locked-benches $(MEM_RUNS)
	@for set in $(MEM_LOCKED_SETS); do $(call mem_list,$(MEM_RUNS),$(MEM_LOCKED_OUT)/$$set/verilator/bench,$${set}__,+verilator+error+limit+1000); done \
	    > $(MEM_LOCKED_OUT)/list.txt
	@$(call mem_run_list,$(MEM_LOCKED_OUT)/list.txt,$(MEM_LOCKED_OUT)/runs)
	@{ passed=0; for set in $(MEM_LOCKED_SETS); do \
	    echo "== locked $$set: $$(wc -l < $(MEM_RUNS)) runs"; \
	    while read name arguments; do \
	        log=$(MEM_LOCKED_OUT)/runs/$${set}__$$name.log; read status seconds < $(MEM_LOCKED_OUT)/runs/$${set}__$$name.status; \
	        if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '$(MEM_FAIL_WORDS)' $$log; then \
	            passed=$$((passed + 1)); echo "$$name: PASS"; fi; \
	    done < $(MEM_RUNS); \
	    echo "failing runs: $$(grep -l '$(MEM_FAIL_WORDS)' $(MEM_LOCKED_OUT)/runs/$${set}__*.log | wc -l) of $$(wc -l < $(MEM_RUNS))"; \
	    grep -h -o '\(BENCH FAIL\|PIN FAIL\|LP GATES FAIL\|%Error\|%Fatal\).*' $(MEM_LOCKED_OUT)/runs/$${set}__*.log \
	        | sed -e 's/^%Error: [^ ]*: Assertion failed in [^ ]*: //' \
	        | grep -v '^BENCH FAIL [0-9]* checks failed in run\|^%Error: .*BENCH FAIL [0-9]* checks failed' \
	        | sed -e 's/\(cycle\|edge\) [0-9][0-9]*/\1 N/g' -e 's/([0-9][0-9.]* ns)/(N ns)/g' -e 's/FAIL [0-9][0-9]* gate rules/FAIL N gate rules/' \
	        | sort | uniq -c | sort -k 1,1nr || true; \
	    echo "runs with BENCH PASS: $$(grep -l '^BENCH PASS' $(MEM_LOCKED_OUT)/runs/$${set}__*.log | wc -l)"; \
	    echo "checks failed per run: $$(sed -n 's/^.*BENCH FAIL \([0-9]*\) checks failed in run .*/\1/p' $(MEM_LOCKED_OUT)/runs/$${set}__*.log | sort -n | uniq -c | awk '{ printf "%s%d runs with %d", (NR > 1 ? ", " : ""), $$1, $$2 }')"; \
	done; \
	if [ $$passed -ne 0 ]; then echo "mem-locked-checkers: FAIL, $$passed runs of the locked checkers pass on the derivative"; exit 1; fi; \
	echo "mem-locked-checkers: the locked checkers fail every run on the derivative, as expected"; } \
	    | tee $(MEM_LOCKED_OUT)/summary.txt
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state-rtl \
	    RTL_LIST=$(MEM_SRC)/rtl/files.f RTL_FILES="$(call mem_rtl_files,$(MEM_SRC))" XSTATE_BENCH=$(MEM_LOCKED_rdp_xstate_tb) \
	    CHECKS_MODELS="$(MEM_BOTH_MODELS)" CHECKS_OUT=$(MEM_LOCKED_OUT)/xstate > $(MEM_LOCKED_OUT)/xstate.log 2>&1 || status=$$?; \
	{ echo "== locked rdp_xstate_tb: the four-state bench from X"; grep -h 'cells watched\|XSTATE' $(MEM_LOCKED_OUT)/xstate/xstate/rtl.log; \
	  if [ $$status -eq 0 ]; then echo "mem-locked-checkers: FAIL, the locked four-state bench passes on the derivative"; exit 1; fi; \
	  grep -q 'XSTATE FAIL: [0-9]* of 11 clock gates and SRAMs watched' $(MEM_LOCKED_OUT)/xstate/xstate/rtl.log \
	      || { echo "mem-locked-checkers: FAIL, the locked four-state bench fails for another reason"; exit 1; }; } \
	    | tee -a $(MEM_LOCKED_OUT)/summary.txt

# The copies stand in for the locked files, pass, and must fail the target.
.PHONY: mem-locked-checkers-selftest
mem-locked-checkers-selftest:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mem-locked-checkers MEM_LOCKED_SETS=all \
	    MEM_BENCH_OUT=$(MEM_BENCH_OUT)/locked_selftest MEM_LOCKED_rdp_tb=$(MEM_BENCH_DIR)/rdp_tb.sv \
	    MEM_LOCKED_rdp_watch=$(MEM_BENCH_DIR)/rdp_watch.sv MEM_LOCKED_rdp_lp_gates=$(MEM_BENCH_DIR)/rdp_lp_gates.sv \
	    > $(MEM_BENCH_OUT)/locked_selftest.log 2>&1; then \
	    tail -n 5 $(MEM_BENCH_OUT)/locked_selftest.log; echo "$@: FAIL, the copies passed as locked files"; exit 1; fi
	@grep -m 1 'mem-locked-checkers: FAIL, [0-9]* runs of the locked checkers pass' $(MEM_BENCH_OUT)/locked_selftest.log \
	    || { tail -n 5 $(MEM_BENCH_OUT)/locked_selftest.log; echo "$@: FAIL, the target failed for another reason"; exit 1; }
	@echo "$@: the copies in place of the locked files fail mem-locked-checkers"

# ============================================================================
# Lockstep against release 1.5
# ============================================================================

# Release 1.5's RTL, renamed, runs beside the derivative in the design
# file's bench, which judges nothing structural, on every run of both
# lists. Every output port but scan_out is compared at every edge of both
# clocks, with no allowance.
MEM_LOCKSTEP       := $(MEM_BENCH_OUT)/lockstep
MEM_LOCKSTEP_BENCH := $(MEM_LOCKSTEP)/verilator/bench
MEM_RELEASE_1_5    := $(MEM_LOCKSTEP)/release_1_5
MEM_SUFFIX         := _r15
MEM_LOCKSTEP_FILE  := $(MEM_BENCH_DIR)/rdp_lockstep_mem.sv

$(MEM_RELEASE_1_5)/renamed: $(MECO_SRC)/applied scripts/rename_modules.py
	rm -rf $(@D)
	$(PYTHON) scripts/rename_modules.py $(MECO_SRC) $(MEM_SUFFIX) $(@D)
	touch $@

$(MEM_LOCKSTEP)/inputs.sha256: $(MEM_RELEASE_1_5)/renamed $(MEM_SRC)/applied FORCE
	$(call content_stamp,$(call mem_rtl_files,$(MEM_RELEASE_1_5)) $(call mem_rtl_files,$(MEM_SRC)) \
	    $(MEM_DESIGN_FILES) $(MEM_LOCKSTEP_FILE) $(MEM_BOTH_MODELS),$(MEM_BUILD_SETTINGS))

$(MEM_LOCKSTEP_BENCH): $(MEM_LOCKSTEP)/inputs.sha256
	$(call mem_need,mem-lockstep,$(call mem_rtl_files,$(MEM_SRC)) $(MEM_DESIGN_FILES) $(MEM_LOCKSTEP_FILE) $(MEM_BOTH_MODELS))
	@mkdir -p $(@D)
	$(call mem_verilate,$@,$(MEM_BOTH_MODELS),$(call mem_rtl_files,$(MEM_RELEASE_1_5)) $(call mem_rtl_files,$(MEM_SRC)) \
	    $(MEM_DESIGN_FILES) $(MEM_LOCKSTEP_FILE))

# A run passes with the bench's BENCH PASS, no failure line and edges of
# both clocks compared.
# $(call mem_lockstep_verdict,LIST,FOLDER,TARGET)
define mem_lockstep_verdict
failed=0; core_total=0; axi_total=0; printf '%-22s %-8s %10s %10s %8s\n' run verdict core_edges axi_edges seconds; \
while read name arguments; do \
    log=$(2)/$$name.log; read status seconds < $(2)/$$name.status; \
    counts=$$(sed -n 's/^LOCKSTEP \([0-9]*\) core_clk and \([0-9]*\) axi_clk .*/\1 \2/p' $$log); \
    core=$${counts% *}; axi=$${counts#* }; \
    if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|LOCKSTEP FAIL\|%Error\|%Fatal' $$log \
        && [ "$${core:-0}" -gt 0 ] && [ "$${axi:-0}" -gt 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    core_total=$$((core_total + $${core:-0})); axi_total=$$((axi_total + $${axi:-0})); \
    printf '%-22s %-8s %10s %10s %8s\n' $$name $$verdict "$${core:--}" "$${axi:--}" $$seconds; \
    if [ $$verdict = FAIL ]; then \
        echo "    $$(grep -m 1 'LOCKSTEP FAIL\|BENCH FAIL\|%Error\|%Fatal' $$log || echo "exit $$status, no BENCH PASS or no edges compared")"; fi; \
done < $(1); \
printf '%-22s %-8s %10s %10s\n' total "" $$core_total $$axi_total; \
if [ $$failed -ne 0 ]; then echo "$(3): FAIL in $$failed of $$(wc -l < $(1)) runs ($(2))"; exit 1; fi; \
echo "$(3): PASS, $$(wc -l < $(1)) runs with release 1.5 in lockstep, 13 ports at every edge ($(2))"
endef

.PHONY: mem-lockstep mem-lockstep-selftest
mem-lockstep: $(MEM_LOCKSTEP_BENCH) $(MEM_ALL_RUNS)
	@$(call mem_list,$(MEM_ALL_RUNS),$(MEM_LOCKSTEP_BENCH),,) > $(MEM_LOCKSTEP)/list.txt
	@$(call mem_run_list,$(MEM_LOCKSTEP)/list.txt,$(MEM_LOCKSTEP)/runs)
	@{ $(call mem_lockstep_verdict,$(MEM_ALL_RUNS),$(MEM_LOCKSTEP)/runs,$@); } | tee $(MEM_LOCKSTEP)/summary.txt

# ----------------------------------------------------------------------------
# Lockstep self-test
# ----------------------------------------------------------------------------

# A copy of the derivative holds two faults, each off unless its plusarg
# +mem_fault_NAME is given: the pair select one edge early, and pair 1
# writing beat 512 + k at address k + 1. Each must stop the lockstep in
# its run, and the copy without a fault must pass the same run.
MEM_FAULTS          := $(MEM_BENCH_OUT)/faults
MEM_FAULTS_BENCH    := $(MEM_FAULTS)/lockstep/bench
MEM_FAULT_PATCH     := $(MEM_BENCH_DIR)/lockstep_selftest.patch
MEM_SELFTEST_RUN    ?= workload
MEM_SELFTEST_DIR    := $(MEM_LOCKSTEP)/selftest
MEM_SELFTEST_FAULTS := select address

$(MEM_FAULTS)/applied: $(MEM_SRC)/applied $(MEM_FAULT_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(MEM_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(MEM_FAULT_PATCH) || { echo "mem-lockstep-selftest: $(MEM_FAULT_PATCH) does not apply"; exit 1; }
	touch $@

$(MEM_FAULTS_BENCH): $(MEM_FAULTS)/applied $(MEM_LOCKSTEP)/inputs.sha256
	@mkdir -p $(@D)
	$(call mem_verilate,$@,$(MEM_BOTH_MODELS),$(call mem_rtl_files,$(MEM_RELEASE_1_5)) $(call mem_rtl_files,$(MEM_FAULTS)) \
	    $(MEM_DESIGN_FILES) $(MEM_LOCKSTEP_FILE))

mem-lockstep-selftest: $(MEM_FAULTS_BENCH) $(MEM_ALL_RUNS)
	@rm -rf $(MEM_SELFTEST_DIR) && mkdir -p $(MEM_SELFTEST_DIR)
	@grep "^$(MEM_SELFTEST_RUN) " $(MEM_ALL_RUNS) > $(MEM_SELFTEST_DIR)/run.txt \
	    || { echo "$@: FAIL, no run $(MEM_SELFTEST_RUN) in $(MEM_ALL_RUNS)"; exit 1; }
	@{ $(call mem_list,$(MEM_SELFTEST_DIR)/run.txt,$(MEM_FAULTS_BENCH),none_,); \
	   for fault in $(MEM_SELFTEST_FAULTS); do \
	       $(call mem_list,$(MEM_SELFTEST_DIR)/run.txt,$(MEM_FAULTS_BENCH),$${fault}_,+mem_fault_$$fault); \
	       $(call mem_list,$(MEM_SELFTEST_DIR)/run.txt,$(MEM_FAULTS_BENCH),go_on_$${fault}_,+mem_fault_$$fault +lockstep_go_on); \
	   done; } > $(MEM_SELFTEST_DIR)/list.txt
	@$(call mem_run_list,$(MEM_SELFTEST_DIR)/list.txt,$(MEM_SELFTEST_DIR)/runs)
	@sed 's/^/none_/' $(MEM_SELFTEST_DIR)/run.txt > $(MEM_SELFTEST_DIR)/none.txt
	@{ $(call mem_lockstep_verdict,$(MEM_SELFTEST_DIR)/none.txt,$(MEM_SELFTEST_DIR)/runs,no fault); } \
	    || { echo "$@: FAIL, the copy without a fault fails run $(MEM_SELFTEST_RUN)"; exit 1; }
	@failed=0; for fault in $(MEM_SELFTEST_FAULTS); do \
	    log=$(MEM_SELFTEST_DIR)/runs/$${fault}_$(MEM_SELFTEST_RUN).log; go_on=$(MEM_SELFTEST_DIR)/runs/go_on_$${fault}_$(MEM_SELFTEST_RUN).log; \
	    first=$$(grep -m 1 -o 'LOCKSTEP FAIL .*' $$log || echo "no lockstep failure"); \
	    echo "$$fault, $(MEM_SELFTEST_RUN): $$first"; \
	    echo "    going on past it: $$(grep -c '^LOCKSTEP FAIL' $$go_on) differences shown, the bench alone $$(grep -h -o 'BENCH PASS\|BENCH FAIL [0-9]* checks failed' $$go_on | tail -n 1 || echo 'gave no verdict')"; \
	    case "$$first" in "LOCKSTEP FAIL "*) ;; *) echo "    FAIL, the fault did not stop the lockstep"; failed=$$((failed + 1)) ;; esac; \
	done; [ $$failed -eq 0 ] || { echo "$@: FAIL in $$failed of the faults"; exit 1; }
	@echo "$@: each fault of the pair select and the address map fails the lockstep"

# ============================================================================
# Mutants of the changed RTL
# ============================================================================

# Each mutant is one edit of the sample store or of a new wrapper: the pair
# decode, the address map with the guard of pair 1's addresses 32 to 63,
# the pin registers, the landing gate enable, the select pipeline and the
# wrappers' ties. A mutant is killed at its first failing run of the
# derivative's bench, in the order of the list. The copy without a mutant
# must pass every run, so that a kill is the mutant's and not the bench's.
MEM_MUTANTS_DIR := $(MEM_BENCH_OUT)/mutants

MEM_MUTANTS := decode_pair0_write decode_pair0_read decode_pair1_write decode_pair1_read \
               guard_write guard_read \
               address_bits address_write_bit0 address_read_offset address_read_kept \
               enable_no_read enable_no_write write_on_read read_dropped enable_reset landed_reset \
               landing_on_read landing_always landed_on_enable \
               select_early select_inverted select_bit \
               ties_512_dly ties_512_mask ties_512_men ties_512_bist \
               ties_64_dly ties_64_mask ties_64_men ties_64_wen

# Survivors that no run of the bench can kill, each with its reason. They
# are listed misses: a survivor outside this list fails the target.
#   guard_write, guard_read  pair 1 decoded from bit 9 alone. The capture
#                            writes beats 0 to 543 and the correlator reads
#                            words 0 to 543, so bits 8:5 are 0000 whenever
#                            bit 9 is set, and addresses 32 to 63 are never
#                            reached with or without the guard.
MEM_MUTANTS_MISSED ?= guard_write guard_read

# File and edit of each mutant, perl substitutions on the patched copy
MEM_STORE := rtl/rdp_sample_store.sv
MEM_W512  := rtl/rdp_sram_512x64.sv
MEM_W64   := rtl/rdp_sram_64x64.sv

MEM_MUTANT_FILE_none                := $(MEM_STORE)
MEM_MUTANT_EDIT_none                :=
MEM_MUTANT_FILE_decode_pair0_write  := $(MEM_STORE)
MEM_MUTANT_EDIT_decode_pair0_write  := s/write_here = write_valid & ~write_beat\[9\];/write_here = write_valid & ~write_beat[8];/
MEM_MUTANT_FILE_decode_pair0_read   := $(MEM_STORE)
MEM_MUTANT_EDIT_decode_pair0_read   := s/read_here = read_valid & ~read_word\[9\];/read_here = read_valid;/
MEM_MUTANT_FILE_decode_pair1_write  := $(MEM_STORE)
MEM_MUTANT_EDIT_decode_pair1_write  := s/\(write_beat\[9:5\] == 5\x27b10000\)/(write_beat[9:4] == 6\x27b100000)/
MEM_MUTANT_FILE_decode_pair1_read   := $(MEM_STORE)
MEM_MUTANT_EDIT_decode_pair1_read   := s/\(read_word\[9:5\] == 5\x27b10000\)/(read_word[9:5] == 5\x27b10001)/
MEM_MUTANT_FILE_guard_write         := $(MEM_STORE)
MEM_MUTANT_EDIT_guard_write         := s/\(write_beat\[9:5\] == 5\x27b10000\)/write_beat[9]/
MEM_MUTANT_FILE_guard_read          := $(MEM_STORE)
MEM_MUTANT_EDIT_guard_read          := s/\(read_word\[9:5\] == 5\x27b10000\)/read_word[9]/
MEM_MUTANT_FILE_address_bits        := $(MEM_STORE)
MEM_MUTANT_EDIT_address_bits        := s/ADDRESS_BITS = \(p == 0\) \? 9 : 6;/ADDRESS_BITS = (p == 0) ? 8 : 6;/
MEM_MUTANT_FILE_address_write_bit0  := $(MEM_STORE)
MEM_MUTANT_EDIT_address_write_bit0  := s/address <= write_beat\[ADDRESS_BITS-1:0\];/address <= {write_beat[ADDRESS_BITS-1:1], 1\x27b0};/
MEM_MUTANT_FILE_address_read_offset := $(MEM_STORE)
MEM_MUTANT_EDIT_address_read_offset := s/address <= read_word\[ADDRESS_BITS-1:0\];/address <= read_word[ADDRESS_BITS-1:0] + 1\x27b1;/
MEM_MUTANT_FILE_address_read_kept   := $(MEM_STORE)
MEM_MUTANT_EDIT_address_read_kept   := s/end else if \(read_here\) begin\s+address <= read_word\[ADDRESS_BITS-1:0\];\s+end/end/
MEM_MUTANT_FILE_enable_no_read      := $(MEM_STORE)
MEM_MUTANT_EDIT_enable_no_read      := s/enable <= write_here \| read_here;/enable <= write_here;/
MEM_MUTANT_FILE_enable_no_write     := $(MEM_STORE)
MEM_MUTANT_EDIT_enable_no_write     := s/enable <= write_here \| read_here;/enable <= read_here;/
MEM_MUTANT_FILE_write_on_read       := $(MEM_STORE)
MEM_MUTANT_EDIT_write_on_read       := s/write <= write_here;/write <= write_here | read_here;/
MEM_MUTANT_FILE_read_dropped        := $(MEM_STORE)
MEM_MUTANT_EDIT_read_dropped        := s/read <= read_here;/read <= 1\x27b0;/
MEM_MUTANT_FILE_enable_reset        := $(MEM_STORE)
MEM_MUTANT_EDIT_enable_reset        := s/enable <= 1\x27b0;/enable <= 1\x27b1;/
MEM_MUTANT_FILE_landed_reset        := $(MEM_STORE)
MEM_MUTANT_EDIT_landed_reset        := s/landed <= 1\x27b0;/landed <= 1\x27b1;/
MEM_MUTANT_FILE_landing_on_read     := $(MEM_STORE)
MEM_MUTANT_EDIT_landing_on_read     := s/\.enable    \(landed\),/.enable    (read),/
MEM_MUTANT_FILE_landing_always      := $(MEM_STORE)
MEM_MUTANT_EDIT_landing_always      := s/\.enable    \(landed\),/.enable    (1\x27b1),/
MEM_MUTANT_FILE_landed_on_enable    := $(MEM_STORE)
MEM_MUTANT_EDIT_landed_on_enable    := s/landed <= read;/landed <= enable;/
MEM_MUTANT_FILE_select_early        := $(MEM_STORE)
MEM_MUTANT_EDIT_select_early        := s/read_data <= read_pair\[3\] \?/read_data <= read_pair[2] ?/
MEM_MUTANT_FILE_select_inverted     := $(MEM_STORE)
MEM_MUTANT_EDIT_select_inverted     := s/read_pair\[3\] \? landing\[1\] : landing\[0\];/read_pair[3] ? landing[0] : landing[1];/
MEM_MUTANT_FILE_select_bit          := $(MEM_STORE)
MEM_MUTANT_EDIT_select_bit          := s/read_pair <= \{read_pair\[2:1\], read_word\[9\]\};/read_pair <= {read_pair[2:1], read_word[8]};/
MEM_MUTANT_FILE_ties_512_dly        := $(MEM_W512)
MEM_MUTANT_EDIT_ties_512_dly        := s/\.A_DLY       \(1\x27b1\)/.A_DLY       (1\x27b0)/
MEM_MUTANT_FILE_ties_512_mask       := $(MEM_W512)
MEM_MUTANT_EDIT_ties_512_mask       := s/\.A_BM        \(\{64\{1\x27b1\}\}\)/.A_BM        ({{63{1\x27b1}}, 1\x27b0})/
MEM_MUTANT_FILE_ties_512_men        := $(MEM_W512)
MEM_MUTANT_EDIT_ties_512_men        := s/\.A_MEN       \(enable\)/.A_MEN       (1\x27b1)/
MEM_MUTANT_FILE_ties_512_bist       := $(MEM_W512)
MEM_MUTANT_EDIT_ties_512_bist       := s/\.A_BIST_EN   \(1\x27b0\)/.A_BIST_EN   (1\x27b1)/
MEM_MUTANT_FILE_ties_64_dly         := $(MEM_W64)
MEM_MUTANT_EDIT_ties_64_dly         := s/\.A_DLY       \(1\x27b1\)/.A_DLY       (1\x27b0)/
MEM_MUTANT_FILE_ties_64_mask        := $(MEM_W64)
MEM_MUTANT_EDIT_ties_64_mask        := s/\.A_BM        \(\{64\{1\x27b1\}\}\)/.A_BM        ({1\x27b0, {63{1\x27b1}}})/
MEM_MUTANT_FILE_ties_64_men         := $(MEM_W64)
MEM_MUTANT_EDIT_ties_64_men         := s/\.A_MEN       \(enable\)/.A_MEN       (1\x27b1)/
MEM_MUTANT_FILE_ties_64_wen         := $(MEM_W64)
MEM_MUTANT_EDIT_ties_64_wen         := s/\.A_WEN       \(write\)/.A_WEN       (1\x27b0)/

# The edit must change its file, and the control must leave it as it is.
$(MEM_MUTANTS_DIR)/%/edit.sha256: $(MEM_SRC)/applied FORCE
	$(call content_stamp,$(MEM_SRC)/$(MEM_MUTANT_FILE_$*),$(MEM_MUTANT_EDIT_$*))

$(MEM_MUTANTS_DIR)/%/applied: $(MEM_MUTANTS_DIR)/%/edit.sha256
	rm -rf $(@D)/rtl
	cp -r $(MEM_SRC)/rtl $(@D)/
	perl -0pe '$(MEM_MUTANT_EDIT_$*)' $(MEM_SRC)/$(MEM_MUTANT_FILE_$*) > $(@D)/$(MEM_MUTANT_FILE_$*)
	@if [ "$*" = none ]; then cmp -s $(MEM_SRC)/$(MEM_MUTANT_FILE_$*) $(@D)/$(MEM_MUTANT_FILE_$*); \
	else ! cmp -s $(MEM_SRC)/$(MEM_MUTANT_FILE_$*) $(@D)/$(MEM_MUTANT_FILE_$*) \
	    || { echo "mem-mutants: the edit of $* matched nothing"; exit 1; }; fi
	@diff $(MEM_SRC)/$(MEM_MUTANT_FILE_$*) $(@D)/$(MEM_MUTANT_FILE_$*) > $(@D)/mutant.diff || true
	touch $@

$(MEM_MUTANTS_DIR)/%/bench: $(MEM_MUTANTS_DIR)/%/applied $(MEM_BENCH_OUT)/bench/inputs.sha256
	$(call mem_need,mem-mutants,$(MEM_BENCH_FILES) $(MEM_SIM_MODELS))
	$(call mem_verilate,$@,$(MEM_SIM_MODELS),$(call mem_rtl_files,$(@D)) $(MEM_BENCH_FILES))

MEM_MUTANT_BENCHES := $(foreach mutant,none $(MEM_MUTANTS),$(MEM_MUTANTS_DIR)/$(mutant)/bench)

.PRECIOUS: $(MEM_MUTANTS_DIR)/%/edit.sha256 $(MEM_MUTANTS_DIR)/%/applied $(MEM_MUTANTS_DIR)/%/bench

# The benches are built side by side, one job each, in a second make.
.PHONY: mem-mutants mem-mutant-benches
mem-mutant-benches:
	@$(MAKE) --no-print-directory --output-sync=target -j $(MEM_SIM_JOBS) MEM_BUILD_JOBS=1 $(MEM_MUTANT_BENCHES)

# Each mutant runs its list in order and stops at the first failure; the
# mutants run side by side.
mem-mutants: mem-mutant-benches $(MEM_RUNS)
	@rm -rf $(MEM_MUTANTS_DIR)/runs && mkdir -p $(MEM_MUTANTS_DIR)/runs
	@printf '%s\n' none $(MEM_MUTANTS) | xargs -P $(MEM_SIM_JOBS) -I {} sh -c 'mutant={}; \
	    while read run arguments; do \
	        log=$(MEM_MUTANTS_DIR)/runs/$${mutant}__$$run.log; \
	        status=0; timeout $(MEM_RUN_LIMIT) $(MEM_MUTANTS_DIR)/$$mutant/bench +verilator+seed+1 $$arguments > $$log 2>&1 || status=$$?; \
	        if $(call mem_bench_passed,$$log,$$status); then echo "$$run" >> $(MEM_MUTANTS_DIR)/runs/$$mutant.passed; \
	        else echo "$$run" > $(MEM_MUTANTS_DIR)/runs/$$mutant.killed; [ $$mutant = none ] || break; fi; \
	    done < $(MEM_RUNS)'
	@{ printf '%-22s %-9s %-22s %s\n' mutant verdict run "first failure"; killed=0; survived=""; missed=""; \
	for mutant in none $(MEM_MUTANTS); do \
	    run=$$(head -n 1 $(MEM_MUTANTS_DIR)/runs/$$mutant.killed 2>/dev/null || true); first=""; \
	    if [ -n "$$run" ]; then first=$$(grep -m 1 -o '\(BENCH FAIL\|PIN FAIL\|LP GATES FAIL\|MEM TIES FAIL\|%Error\|%Fatal\).*' \
	        $(MEM_MUTANTS_DIR)/runs/$${mutant}__$$run.log | sed -e 's/^%Error: [^ ]*: Assertion failed in [^ ]*: //' -e 's/ rdp_tb\.dut\./ /' \
	        | cut -c 1-100 || echo "exit status or missing pass line"); fi; \
	    if [ $$mutant = none ]; then verdict=$${run:+FAIL}; verdict=$${verdict:-pass}; \
	    elif [ -n "$$run" ]; then verdict=killed; killed=$$((killed + 1)); \
	    elif echo " $(MEM_MUTANTS_MISSED) " | grep -q " $$mutant "; then verdict=missed; missed="$$missed $$mutant"; \
	    else verdict=SURVIVED; survived="$$survived $$mutant"; fi; \
	    printf '%-22s %-9s %-22s %s\n' $$mutant $$verdict "$${run:--}" "$${first:--}"; \
	done; \
	if [ -s $(MEM_MUTANTS_DIR)/runs/none.killed ]; then echo "$@: FAIL, the copy without a mutant fails" $$(cat $(MEM_MUTANTS_DIR)/runs/none.killed); exit 1; fi; \
	[ "$$(wc -l < $(MEM_MUTANTS_DIR)/runs/none.passed)" -eq "$$(wc -l < $(MEM_RUNS))" ] \
	    || { echo "$@: FAIL, the copy without a mutant did not finish every run"; exit 1; }; \
	echo "$@: $$killed of $(words $(MEM_MUTANTS)) mutants killed by $$(wc -l < $(MEM_RUNS)) runs, listed misses:$${missed:- none}, survivors:$${survived:- none}"; \
	[ -z "$$survived" ] || exit 1; } | tee $(MEM_MUTANTS_DIR)/summary.txt

# ============================================================================
# Coverage of the changed RTL
# ============================================================================

# Line, branch and toggle coverage of the sample store and the two new
# wrappers over every run of the derivative's bench. Every other file is
# left out of the build's coverage, so the bench runs near its usual speed.
MEM_COVERAGE       := $(MEM_BENCH_OUT)/coverage
MEM_COVER_BENCH    := $(MEM_COVERAGE)/verilator/bench
MEM_COVER_NAMES    := rdp_sample_store.sv rdp_sram_512x64.sv rdp_sram_64x64.sv
MEM_COVER_CONFIG   := $(MEM_COVERAGE)/coverage.vlt
VERILATOR_COVERAGE := verilator_coverage

mem_cover_all = $(MEM_SIM_MODELS) $(call mem_rtl_files,$(MEM_SRC)) $(MEM_BENCH_FILES)

$(MEM_COVERAGE)/inputs.sha256: $(MEM_SRC)/applied FORCE
	$(call content_stamp,$(mem_cover_all),$(MEM_BUILD_SETTINGS) $(MEM_COVER_NAMES))

$(MEM_COVER_BENCH): $(MEM_COVERAGE)/inputs.sha256
	$(call mem_need,mem-coverage,$(mem_cover_all))
	@mkdir -p $(@D)
	@{ echo '`verilator_config'; for file in $(filter-out $(addprefix %/,$(MEM_COVER_NAMES)),$(mem_cover_all)); do \
	    echo "coverage_off -file \"*/$$(basename $$file)\""; done; } > $(MEM_COVER_CONFIG)
	$(call mem_verilate,$@,$(MEM_SIM_MODELS),$(call mem_rtl_files,$(MEM_SRC)) $(MEM_BENCH_FILES) $(MEM_COVER_CONFIG),--coverage-line --coverage-toggle)

.PHONY: mem-coverage
mem-coverage: $(MEM_COVER_BENCH) $(MEM_RUNS)
	@$(call mem_list,$(MEM_RUNS),$(MEM_COVER_BENCH),,) \
	    | awk -v folder=$(abspath $(MEM_COVERAGE))/runs '{ print $$0 " +verilator+coverage+file+" folder "/" $$1 ".dat" }' \
	    > $(MEM_COVERAGE)/list.txt
	@$(call mem_run_list,$(MEM_COVERAGE)/list.txt,$(MEM_COVERAGE)/runs)
	@{ $(call mem_bench_verdict,$(MEM_RUNS),$(MEM_COVERAGE)/runs,,$@); } > $(MEM_COVERAGE)/bench.txt \
	    || { cat $(MEM_COVERAGE)/bench.txt; exit 1; }
	@runs=$$(wc -l < $(MEM_RUNS)); dats=$$(ls $(MEM_COVERAGE)/runs/*.dat 2>/dev/null | wc -l); \
	[ $$dats -eq $$runs ] || { echo "$@: FAIL, $$dats coverage files for $$runs runs"; exit 1; }
	@$(VERILATOR_COVERAGE) --write $(MEM_COVERAGE)/merged.dat $(MEM_COVERAGE)/runs/*.dat > $(MEM_COVERAGE)/merge.log 2>&1 \
	    || { cat $(MEM_COVERAGE)/merge.log; exit 1; }
	@rm -rf $(MEM_COVERAGE)/annotated
	@$(VERILATOR_COVERAGE) --annotate $(MEM_COVERAGE)/annotated --annotate-all $(MEM_COVERAGE)/merged.dat \
	    > $(MEM_COVERAGE)/annotate.log 2>&1 || { cat $(MEM_COVERAGE)/annotate.log; exit 1; }
	@{ $(PYTHON) $(MEM_BENCH_DIR)/coverage_by_file.py $(MEM_COVERAGE)/merged.dat $(MEM_COVERAGE)/missed.txt $(MEM_COVER_NAMES) \
	    && echo "$@: $$(wc -l < $(MEM_RUNS)) runs of the derivative's bench, all passing ($(MEM_COVERAGE))"; } \
	    | tee $(MEM_COVERAGE)/summary.txt

# The count must fail for a file that the runs do not cover at all.
.PHONY: mem-coverage-selftest
mem-coverage-selftest:
	$(call mem_need,$@,$(MEM_COVERAGE)/merged.dat)
	@if $(PYTHON) $(MEM_BENCH_DIR)/coverage_by_file.py $(MEM_COVERAGE)/merged.dat $(MEM_COVERAGE)/missed_selftest.txt \
	    $(MEM_COVER_NAMES) rdp_sram_256x64.sv > $(MEM_COVERAGE)/selftest.log 2>&1; then \
	    cat $(MEM_COVERAGE)/selftest.log; echo "$@: FAIL, a file without coverage points passed"; exit 1; fi
	@grep 'no coverage points' $(MEM_COVERAGE)/selftest.log
	@echo "$@: the release 1.5 wrapper, absent from the derivative, fails the count"

# ============================================================================
# Final netlist from X
# ============================================================================

# Both runs take the derivative's final netlist, or another netlist given
# as MEM_GATE_NETLIST, with the new macros' models.
MEM_GATE_NETLIST ?= $(MEM_FLOW)/final.v
MEM_GATE_DIR     := $(MEM_BENCH_OUT)/gate_level
MEM_GATE_RUN     ?= detected
MEM_GATE_FLOPS   := u_result.detected u_result.detect_running

.PHONY: mem-four-state-netlist mem-gate-level
mem-four-state-netlist:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state-netlist \
	    XSTATE_NETLIST=$(MEM_GATE_NETLIST) XSTATE_BENCH=$(MEM_XSTATE_BENCH) \
	    CHECKS_MODELS="$(MEM_SIM_MODELS)" CHECKS_OUT=$(MEM_CHECKS_OUT)/netlist
	@grep -h 'cells watched' $(MEM_CHECKS_OUT)/netlist/xstate/netlist.log

# The design file's combined run of the eight STATUS.DETECTED tests on the
# netlist in four states from X. Each copy with one of the summary's two
# flip-flops left without its reset must fail it.
mem-gate-level: $(MEM_DESIGN_RUNS)
	$(call mem_need,$@,$(MEM_GATE_NETLIST) $(MEM_DESIGN_FILES) $(MEM_SIM_MODELS))
	@rm -rf $(MEM_GATE_DIR) && mkdir -p $(MEM_GATE_DIR)
	@grep "^$(MEM_GATE_RUN) " $(MEM_DESIGN_RUNS) | cut -d ' ' -f 2- > $(MEM_GATE_DIR)/plusargs.txt
	@test -s $(MEM_GATE_DIR)/plusargs.txt || { echo "$@: FAIL, no run $(MEM_GATE_RUN) in $(MEM_DESIGN)"; exit 1; }
	@for flop in $(MEM_GATE_FLOPS); do \
	    $(PYTHON) scripts/cut_output_reset.py $(MEM_GATE_NETLIST) $$flop $(MEM_GATE_DIR)/$$flop.v | sed 's: in .*::'; done
	@for copy in final $(MEM_GATE_FLOPS); do \
	    netlist=$(MEM_GATE_DIR)/$$copy.v; [ $$copy = final ] && netlist=$(MEM_GATE_NETLIST); \
	    printf '%s\n' +define+FUNCTIONAL $(MEM_SIM_MODELS) $$netlist $(MEM_DESIGN_FILES) > $(MEM_GATE_DIR)/$$copy.f; \
	    ( $(call check_simulate,$(MEM_GATE_DIR)/$$copy.f,rdp_tb,$(CHECK_NETLIST_OPTIONS) $$(cat $(MEM_GATE_DIR)/plusargs.txt),$(MEM_GATE_DIR)/$$copy.log); \
	      echo $$? > $(MEM_GATE_DIR)/$$copy.status ) & \
	done; wait
	@status=$$(cat $(MEM_GATE_DIR)/final.status); \
	if [ "$$status" -ne 0 ] || ! grep -q '^BENCH PASS' $(MEM_GATE_DIR)/final.log || grep -q 'BENCH FAIL\|ERROR\|%Error' $(MEM_GATE_DIR)/final.log; then \
	    grep -m 3 'BENCH FAIL\|ERROR\|rror' $(MEM_GATE_DIR)/final.log || tail -n 5 $(MEM_GATE_DIR)/final.log; \
	    echo "$@: FAIL, run $(MEM_GATE_RUN) on $(MEM_GATE_NETLIST) (exit $$status)"; exit 1; fi
	@grep -h '^summary\|^$(MEM_GATE_RUN):' $(MEM_GATE_DIR)/final.log
	@failed=0; for flop in $(MEM_GATE_FLOPS); do \
	    if grep -q '^BENCH PASS' $(MEM_GATE_DIR)/$$flop.log || ! grep -q 'BENCH FAIL' $(MEM_GATE_DIR)/$$flop.log; then \
	        echo "$@: FAIL, the copy with $$flop unreset passed"; failed=1; \
	    else echo "$$flop unreset: $$(grep -m 1 'BENCH FAIL' $(MEM_GATE_DIR)/$$flop.log)"; fi; done; [ $$failed -eq 0 ]
	@echo "$@: PASS, run $(MEM_GATE_RUN) on $(MEM_GATE_NETLIST) from X, and each copy with a listed flip-flop unreset fails it"
