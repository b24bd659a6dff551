# ============================================================================
# meco.mk : lockstep, mutant and scan runs of release 1.5
# ============================================================================

# The lockstep and mutant runs use the change's bench in Verilator on the
# patched copy MECO_SRC, which meco-source makes. Release 1.4's RTL is
# release 1.3's, LP_SRC, which lp-source makes.
MECO_BENCH_DIR   := meco/bench
MECO_SIM_JOBS    ?= 6
MECO_SIM_OPT     ?= -O0
MECO_BUILD_JOBS  ?= $(MECO_SIM_JOBS)
MECO_RUN_LIMIT   ?= 600

# The runs are every line of plusargs of the change's design file, whose
# paths name build/meco/src, so that a copy elsewhere can stand in for it.
MECO_BENCH_JSON  ?= $(MECO_DESIGN)

# $(call meco_bench_field,FIELD)
meco_bench_field = $(PYTHON) -c 'import json, sys; \
    bench = json.load(open(sys.argv[1]))["bench"]; \
    print("\n".join(bench[sys.argv[2]]).replace("build/meco/src/", sys.argv[3] + "/"))' \
    $(MECO_BENCH_JSON) $(1) $(MECO_SRC)

MECO_TB_FILES = $(shell $(call meco_bench_field,files))

# Files of a copy's rtl/files.f, with the copy's folder in front
# $(call meco_rtl_files,FOLDER)
meco_rtl_files = $(addprefix $(1)/,$(shell sed -e 's://.*::' $(1)/rtl/files.f 2>/dev/null))

# Fails with the names of the inputs that are missing.
# $(call meco_need,TARGET,FILES)
define meco_need
	@missing=""; for file in $(2); do [ -r "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): FAIL, cannot read$$missing"; exit 1; fi
endef

# One Verilator build of the change's bench with the files given. The job
# options come after the common flags, which they override, and -O0 keeps
# the bench's one large initial block from dominating the build.
# $(call meco_verilate,OUTPUT,FILES)
define meco_verilate
	rm -rf $(dir $(1))obj
	$(VERILATOR) $(VERILATOR_FLAGS) --build-jobs $(MECO_BUILD_JOBS) --verilate-jobs $(MECO_BUILD_JOBS) \
	    -MAKEFLAGS "OPT_FAST=$(MECO_SIM_OPT) OPT_SLOW=$(MECO_SIM_OPT) OPT_GLOBAL=$(MECO_SIM_OPT)" \
	    $(addprefix -D,$(SIM_DEFINES)) --top-module rdp_tb \
	    --Mdir $(dir $(1))obj -o $(abspath $(1)) $(SIM_CELL_MODELS) $(2) > $(dir $(1))build.log 2>&1 \
	    || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

# Runs a list side by side, one line each: name, bench, then plusargs.
# $(call meco_run_list,LIST,FOLDER)
define meco_run_list
	mkdir -p $(2) && rm -f $(2)/*.log $(2)/*.status
	xargs -P $(MECO_SIM_JOBS) -L 1 sh -c 'name=$$1; bench=$$2; shift 2; start=$$(date +%s); \
	    timeout $(MECO_RUN_LIMIT) $$bench +verilator+seed+1 "$$@" > $(2)/$$name.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(2)/$$name.status' run < $(1)
endef

# A list of the runs in RUNS for one bench, each name with a prefix and
# each line with the extra plusargs at its end
# $(call meco_list,RUNS,BENCH,PREFIX,EXTRA_PLUSARGS)
meco_list = awk -v prefix="$(3)" -v bench=$(abspath $(2)) -v extra="$(4)" \
    '{ $$1 = prefix $$1 " " bench; print $$0 (extra == "" ? "" : " " extra) }' $(1)

# ============================================================================
# Runs
# ============================================================================

MECO_CHECK_DIR := $(MECO_DIR)/checks
MECO_RUNS      := $(MECO_CHECK_DIR)/runs.txt

# Runs named after their test and seed, from the design file's plusargs
$(MECO_RUNS): $(MECO_BENCH_JSON) $(MECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@$(call meco_bench_field,plusargs) \
	    | awk '{ name = ""; for (i = 1; i <= NF; i++) { if ($$i ~ /^\+test=/) name = substr($$i, 7); \
	        if ($$i ~ /^\+seed=/) seed = "_" substr($$i, 7) } print name seed " " $$0; seed = "" }' > $@.new
	@test "$$(wc -l < $@.new)" -gt 0 || { echo "meco: no runs in $(MECO_BENCH_JSON)"; rm -f $@.new; exit 1; }
	@test "$$(cut -d ' ' -f 1 $@.new | sort -u | wc -l)" -eq "$$(wc -l < $@.new)" \
	    || { echo "meco: run names repeat in $(MECO_BENCH_JSON)"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Lockstep against release 1.4
# ============================================================================

MECO_LOCKSTEP       := $(MECO_DIR)/lockstep
MECO_LOCKSTEP_BENCH := $(MECO_LOCKSTEP)/verilator/bench
MECO_RELEASE_1_4    := $(MECO_LOCKSTEP)/release_1_4
MECO_SUFFIX         := _r14
MECO_LOCKSTEP_FILE  := $(MECO_BENCH_DIR)/rdp_lockstep_meco.sv

$(MECO_RELEASE_1_4)/renamed: $(LP_SRC)/applied scripts/rename_modules.py
	rm -rf $(@D)
	$(PYTHON) scripts/rename_modules.py $(LP_SRC) $(MECO_SUFFIX) $(@D)
	touch $@

$(MECO_LOCKSTEP)/inputs.sha256: $(MECO_RELEASE_1_4)/renamed $(MECO_SRC)/applied FORCE
	$(call content_stamp,$(call meco_rtl_files,$(MECO_RELEASE_1_4)) $(call meco_rtl_files,$(MECO_SRC)) \
	    $(MECO_TB_FILES) $(MECO_LOCKSTEP_FILE) tools/meco.mk,$(shell $(VERILATOR) --version))

$(MECO_LOCKSTEP_BENCH): $(MECO_LOCKSTEP)/inputs.sha256
	$(call meco_need,meco-lockstep,$(MECO_SRC)/rtl/files.f $(call meco_rtl_files,$(MECO_SRC)) $(MECO_TB_FILES) $(SIM_CELL_MODELS))
	@mkdir -p $(@D)
	$(call meco_verilate,$@,$(call meco_rtl_files,$(MECO_RELEASE_1_4)) $(call meco_rtl_files,$(MECO_SRC)) \
	    $(MECO_TB_FILES) $(MECO_LOCKSTEP_FILE))

# A run passes with the bench's BENCH PASS, no failure line and edges of
# both clocks compared. The table gives the STATUS reads that opened the
# allowance and the edges at which it was used. The snippet exits 1 when
# any run failed.
# $(call meco_lockstep_verdict,LIST,FOLDER,TARGET)
define meco_lockstep_verdict
failed=0; printf '%-22s %-8s %10s %10s %8s %8s %8s %8s\n' run verdict core_edges axi_edges windows allowed checked seconds; \
while read name arguments; do \
    log=$(2)/$$name.log; read status seconds < $(2)/$$name.status; \
    counts=$$(sed -n 's/^LOCKSTEP \([0-9]*\) core_clk and \([0-9]*\) axi_clk .*/\1 \2/p' $$log); \
    core=$${counts% *}; axi=$${counts#* }; \
    allowance=$$(sed -n 's/^LOCKSTEP ALLOWANCE [0-9]* reads accepted, \([0-9]*\) STATUS .*, \([0-9]*\) edges with .*, \([0-9]*\) edges of bit 4 .*/\1 \2 \3/p' $$log); \
    set -- $$allowance; windows=$$1; allowed=$$2; checked=$$3; \
    if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|LOCKSTEP FAIL\|%Error\|%Fatal' $$log \
        && [ "$${core:-0}" -gt 0 ] && [ "$${axi:-0}" -gt 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf '%-22s %-8s %10s %10s %8s %8s %8s %8s\n' $$name $$verdict "$${core:--}" "$${axi:--}" "$${windows:--}" "$${allowed:--}" "$${checked:--}" $$seconds; \
    if [ $$verdict = FAIL ]; then \
        echo "    $$(grep -m 1 'LOCKSTEP FAIL\|BENCH FAIL\|%Error\|%Fatal' $$log || echo "exit $$status, no BENCH PASS or no edges compared")"; fi; \
done < $(1); \
if [ $$failed -ne 0 ]; then echo "$(3): FAIL in $$failed of $$(wc -l < $(1)) runs of $(MECO_BENCH_JSON) ($(2))"; exit 1; fi; \
echo "$(3): PASS, $$(wc -l < $(1)) runs of $(MECO_BENCH_JSON) with release 1.4 in lockstep ($(2))"
endef

.PHONY: meco-lockstep meco-lockstep-selftest meco-mutants meco-scan
meco-lockstep: $(MECO_LOCKSTEP_BENCH) $(MECO_RUNS)
	@$(call meco_list,$(MECO_RUNS),$(MECO_LOCKSTEP_BENCH),,) > $(MECO_LOCKSTEP)/list.txt
	@$(call meco_run_list,$(MECO_LOCKSTEP)/list.txt,$(MECO_LOCKSTEP)/runs)
	@{ $(call meco_lockstep_verdict,$(MECO_RUNS),$(MECO_LOCKSTEP)/runs,$@); } | tee $(MECO_LOCKSTEP)/summary.txt

# ----------------------------------------------------------------------------
# Lockstep self-test
# ----------------------------------------------------------------------------

# A copy of release 1.5 holds three faults of the read data, each off
# unless its plusarg +meco_fault_NAME is given. Each must stop the lockstep
# on s_axil_rdata with the bits of its table line, in a run that opens the
# allowance, and the copy without a fault must pass the same run.
#   status_bit3  bit 3 inverted on a STATUS read while DETECTED is 1
#   other_bit4   bit 4 set from DETECTED on any read but STATUS
#   held_bit4    bit 4 kept at 1 across the next read
#   stuck_bit4   bit 4 of a STATUS read at 0, as release 1.4 reads it,
#                which only the check inside the window can see
MECO_FAULTS          := $(MECO_DIR)/faults
MECO_FAULTS_BENCH    := $(MECO_FAULTS)/lockstep/bench
MECO_FAULT_PATCH     := $(MECO_BENCH_DIR)/lockstep_selftest.patch
MECO_SELFTEST_RUN    ?= extreme
MECO_SELFTEST_DIR    := $(MECO_LOCKSTEP)/selftest
MECO_SELFTEST_FAULTS := status_bit3:8 other_bit4:10 held_bit4:10 stuck_bit4:window

$(MECO_FAULTS)/applied: $(MECO_SRC)/applied $(MECO_FAULT_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(MECO_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(MECO_FAULT_PATCH) || { echo "meco-lockstep-selftest: $(MECO_FAULT_PATCH) does not apply"; exit 1; }
	touch $@

$(MECO_FAULTS_BENCH): $(MECO_FAULTS)/applied $(MECO_LOCKSTEP)/inputs.sha256
	@mkdir -p $(@D)
	$(call meco_verilate,$@,$(call meco_rtl_files,$(MECO_RELEASE_1_4)) $(call meco_rtl_files,$(MECO_FAULTS)) \
	    $(MECO_TB_FILES) $(MECO_LOCKSTEP_FILE))

meco-lockstep-selftest: $(MECO_FAULTS_BENCH) $(MECO_RUNS)
	@rm -rf $(MECO_SELFTEST_DIR) && mkdir -p $(MECO_SELFTEST_DIR)
	@grep "^$(MECO_SELFTEST_RUN) " $(MECO_RUNS) > $(MECO_SELFTEST_DIR)/run.txt \
	    || { echo "$@: FAIL, no run $(MECO_SELFTEST_RUN) in $(MECO_BENCH_JSON)"; exit 1; }
	@{ $(call meco_list,$(MECO_SELFTEST_DIR)/run.txt,$(MECO_FAULTS_BENCH),none_,); \
	   for fault in $(MECO_SELFTEST_FAULTS); do \
	       $(call meco_list,$(MECO_SELFTEST_DIR)/run.txt,$(MECO_FAULTS_BENCH),$${fault%%:*}_,+meco_fault_$${fault%%:*}); done; } \
	    > $(MECO_SELFTEST_DIR)/list.txt
	@$(call meco_run_list,$(MECO_SELFTEST_DIR)/list.txt,$(MECO_SELFTEST_DIR)/runs)
	@log=$(MECO_SELFTEST_DIR)/runs/none_$(MECO_SELFTEST_RUN).log; \
	windows=$$(sed -n 's/^LOCKSTEP ALLOWANCE .*, \([0-9]*\) STATUS reads after a detection, .*/\1/p' $$log); \
	if grep -q 'LOCKSTEP FAIL\|%Error\|%Fatal' $$log || ! grep -q '^LOCKSTEP [0-9]* core_clk' $$log; then \
	    grep -m 1 'LOCKSTEP FAIL\|%Error\|%Fatal' $$log; echo "$@: FAIL, the copy without a fault fails run $(MECO_SELFTEST_RUN)"; exit 1; fi; \
	[ "$${windows:-0}" -gt 0 ] || { echo "$@: FAIL, run $(MECO_SELFTEST_RUN) reads no STATUS after a detection"; exit 1; }; \
	echo "no fault, $(MECO_SELFTEST_RUN): lockstep passes, $$(grep -h '^LOCKSTEP ALLOWANCE' $$log | sed 's/^LOCKSTEP ALLOWANCE //')"
	@failed=0; for fault in $(MECO_SELFTEST_FAULTS); do \
	    name=$${fault%%:*}; bits=$${fault#*:}; log=$(MECO_SELFTEST_DIR)/runs/$${name}_$(MECO_SELFTEST_RUN).log; \
	    first=$$(grep -m 1 -o 'LOCKSTEP FAIL .*' $$log || echo "no lockstep failure"); \
	    echo "$$name, $(MECO_SELFTEST_RUN): $$first"; \
	    case "$$first" in "LOCKSTEP FAIL s_axil_rdata "*", bits 32'h$$bits") ;; \
	        "LOCKSTEP FAIL s_axil_rdata[4] "*"inside a STATUS read's $$bits: release 1.5 reads 0, the summary 1") ;; \
	        *) echo "    FAIL, expected s_axil_rdata with bits 32'h$$bits, or bit 4 in the window"; failed=$$((failed + 1)) ;; esac; \
	done; [ $$failed -eq 0 ] || { echo "$@: FAIL in $$failed of the faults"; exit 1; }
	@echo "$@: each fault of the read data fails the lockstep"

# ============================================================================
# Mutants of the changed RTL
# ============================================================================

# Each mutant is one edit of a line that the change adds: the summary's two
# registers in rdp_result.sv and the STATUS read term in rdp_regs.sv, with
# the gating of that term by the read handshake. A mutant is killed when
# any of its runs fails. The copy without a mutant must pass every run, so
# that a kill is the mutant's and not the bench's.
MECO_MUTANTS_DIR := $(MECO_DIR)/mutants
MECO_MUTANT_RUNS ?= $(shell cut -d ' ' -f 1 $(MECO_RUNS) 2>/dev/null)

MECO_MUTANTS := result_reset_detected result_reset_running result_stall result_last_word \
                result_running_dropped result_clear_kept result_running_set result_tlast_inverted \
                result_detect_bit regs_zero regs_one regs_bit5 regs_bits_swapped regs_ungated

# File and edit of each mutant, perl substitutions on the patched copy
MECO_MUTANT_FILE_none                   := rtl/rdp_result.sv
MECO_MUTANT_EDIT_none                   :=
MECO_MUTANT_FILE_result_reset_detected  := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_reset_detected  := s/(detect_running <= 1\x27b0;\s+)detected <= 1\x27b0;/$$1detected <= 1\x27b1;/
MECO_MUTANT_FILE_result_reset_running   := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_reset_running   := s/detect_running <= 1\x27b0;(\s+detected <= 1\x27b0;)/detect_running <= 1\x27b1;$$1/
MECO_MUTANT_FILE_result_stall           := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_stall           := s/if \(transfer\) begin(\s+if \(entry\[0\]\[26\]\) begin\s+detected <=)/if (occupied[0]) begin$$1/
MECO_MUTANT_FILE_result_last_word       := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_last_word       := s/detected <= detect_running \| entry\[0\]\[25\];/detected <= detect_running;/
MECO_MUTANT_FILE_result_running_dropped := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_running_dropped := s/detected <= detect_running \| entry\[0\]\[25\];/detected <= entry[0][25];/
MECO_MUTANT_FILE_result_clear_kept      := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_clear_kept      := s/(detected <= detect_running \| entry\[0\]\[25\];\s+)detect_running <= 1\x27b0;/$$1detect_running <= detect_running;/
MECO_MUTANT_FILE_result_running_set     := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_running_set     := s/detect_running <= detect_running \| entry\[0\]\[25\];/detect_running <= entry[0][25];/
MECO_MUTANT_FILE_result_tlast_inverted  := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_tlast_inverted  := s/if \(entry\[0\]\[26\]\) begin(\s+detected <=)/if (!entry[0][26]) begin$$1/
MECO_MUTANT_FILE_result_detect_bit      := rtl/rdp_result.sv
MECO_MUTANT_EDIT_result_detect_bit      := s/detect_running <= detect_running \| entry\[0\]\[25\];/detect_running <= detect_running | entry[0][24];/
MECO_MUTANT_FILE_regs_zero              := rtl/rdp_regs.sv
MECO_MUTANT_EDIT_regs_zero              := s/\{27\x27d0, core_detected, pending,/{27\x27d0, 1\x27b0, pending,/
MECO_MUTANT_FILE_regs_one               := rtl/rdp_regs.sv
MECO_MUTANT_EDIT_regs_one               := s/\{27\x27d0, core_detected, pending,/{27\x27d0, 1\x27b1, pending,/
MECO_MUTANT_FILE_regs_bit5              := rtl/rdp_regs.sv
MECO_MUTANT_EDIT_regs_bit5              := s/\{27\x27d0, core_detected, pending,/{26\x27d0, core_detected, 1\x27b0, pending,/
MECO_MUTANT_FILE_regs_bits_swapped      := rtl/rdp_regs.sv
MECO_MUTANT_EDIT_regs_bits_swapped      := s/\{27\x27d0, core_detected, pending,/{27\x27d0, pending, core_detected,/
MECO_MUTANT_FILE_regs_ungated           := rtl/rdp_regs.sv
MECO_MUTANT_EDIT_regs_ungated           := s/(if \(read_accept\) begin\s+s_axil_rdata <= read_value;\s+end)/$$1 else if (s_axil_araddr[7:2] == STATUS) begin\n                s_axil_rdata[4] <= core_detected;\n            end/

# The edit must change its file, and the control must leave it as it is.
$(MECO_MUTANTS_DIR)/%/applied: $(MECO_SRC)/applied tools/meco.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(MECO_SRC)/rtl $(@D)/
	perl -0pe '$(MECO_MUTANT_EDIT_$*)' $(MECO_SRC)/$(MECO_MUTANT_FILE_$*) > $(@D)/$(MECO_MUTANT_FILE_$*)
	@if [ "$*" = none ]; then cmp -s $(MECO_SRC)/$(MECO_MUTANT_FILE_$*) $(@D)/$(MECO_MUTANT_FILE_$*); \
	else ! cmp -s $(MECO_SRC)/$(MECO_MUTANT_FILE_$*) $(@D)/$(MECO_MUTANT_FILE_$*) \
	    || { echo "meco-mutants: the edit of $* matched nothing"; exit 1; }; fi
	@diff $(MECO_SRC)/$(MECO_MUTANT_FILE_$*) $(@D)/$(MECO_MUTANT_FILE_$*) > $(@D)/mutant.diff || true
	touch $@

$(MECO_MUTANTS_DIR)/%/bench: $(MECO_MUTANTS_DIR)/%/applied
	$(call meco_need,meco-mutants,$(MECO_TB_FILES) $(SIM_CELL_MODELS))
	$(call meco_verilate,$@,$(call meco_rtl_files,$(@D)) $(MECO_TB_FILES))

MECO_MUTANT_BENCHES := $(foreach mutant,none $(MECO_MUTANTS),$(MECO_MUTANTS_DIR)/$(mutant)/bench)

.PRECIOUS: $(MECO_MUTANTS_DIR)/%/applied $(MECO_MUTANTS_DIR)/%/bench

# The benches are built side by side, one job each, in a second make.
.PHONY: meco-mutant-benches
meco-mutant-benches: $(MECO_RUNS)
	@$(MAKE) --no-print-directory --output-sync=target -j $(MECO_SIM_JOBS) MECO_BUILD_JOBS=1 $(MECO_MUTANT_BENCHES)

meco-mutants: meco-mutant-benches $(MECO_RUNS)
	@rm -rf $(MECO_MUTANTS_DIR)/runs && mkdir -p $(MECO_MUTANTS_DIR)/runs
	@for run in $(MECO_MUTANT_RUNS); do grep "^$$run " $(MECO_RUNS) \
	    || { echo "$@: FAIL, no run $$run in $(MECO_BENCH_JSON)" >&2; exit 1; }; done > $(MECO_MUTANTS_DIR)/runs.txt
	@for mutant in none $(MECO_MUTANTS); do \
	    $(call meco_list,$(MECO_MUTANTS_DIR)/runs.txt,$(MECO_MUTANTS_DIR)/$$mutant/bench,$${mutant}__,); \
	done > $(MECO_MUTANTS_DIR)/list.txt
	@$(call meco_run_list,$(MECO_MUTANTS_DIR)/list.txt,$(MECO_MUTANTS_DIR)/runs)
	@{ printf '%-24s %-9s %s\n' mutant verdict "runs failed"; killed=0; survived=""; control=""; \
	for mutant in none $(MECO_MUTANTS); do failed=""; \
	    while read run arguments; do \
	        log=$(MECO_MUTANTS_DIR)/runs/$${mutant}__$$run.log; read status seconds < $(MECO_MUTANTS_DIR)/runs/$${mutant}__$$run.status; \
	        if [ "$$status" -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	            failed="$$failed $$run"; fi; \
	    done < $(MECO_MUTANTS_DIR)/runs.txt; \
	    if [ $$mutant = none ]; then \
	        if [ -n "$$failed" ]; then control="$$failed"; verdict=FAIL; else verdict=pass; fi; \
	    elif [ -n "$$failed" ]; then verdict=killed; killed=$$((killed + 1)); \
	    else verdict=SURVIVED; survived="$$survived $$mutant"; fi; \
	    printf '%-24s %-9s %s\n' $$mutant $$verdict "$${failed:- -}"; \
	done; \
	echo "runs: $$(cut -d ' ' -f 1 $(MECO_MUTANTS_DIR)/runs.txt | tr '\n' ' ')(of $(MECO_BENCH_JSON))"; \
	if [ -n "$$control" ]; then echo "$@: FAIL, the copy without a mutant fails$$control"; exit 1; fi; \
	echo "$@: $$killed of $(words $(MECO_MUTANTS)) mutants killed, survivors:$${survived:- none}"; \
	[ -z "$$survived" ] || exit 1; } | tee $(MECO_MUTANTS_DIR)/summary.txt

# ============================================================================
# Scan shift
# ============================================================================

# Release 1.4's scan shift check, run on the change's netlist with its
# chains, with the settings of the Makefile's MECO_CHECKS
meco-scan:
	$(MAKE) --no-print-directory check-scan-shift $(MECO_CHECKS)

# ============================================================================
# Four-state run of the final netlist
# ============================================================================

# The change's bench runs on release 1.5's final netlist in four states from
# X, so that a spare flip-flop that starts unknown shows in the read data.
# The self-test cuts the reset of each of the two flip-flops in a copy, and
# each copy must fail.
MECO_GATE_DIR     := $(MECO_DIR)/gate_level
MECO_GATE_RUN     ?= detected
MECO_GATE_NETLIST ?= $(MECO_FLOW)/final.v
MECO_GATE_FLOPS   := spare_14_flop_q spare_1_flop_q

.PHONY: meco-gate-level
meco-gate-level: $(MECO_RUNS)
	$(call meco_need,$@,$(MECO_GATE_NETLIST) $(MECO_TB_FILES) $(SIM_CELL_MODELS))
	@rm -rf $(MECO_GATE_DIR) && mkdir -p $(MECO_GATE_DIR)
	@grep "^$(MECO_GATE_RUN) " $(MECO_RUNS) | cut -d ' ' -f 2- | sed -e 's:build/meco/src/:$(MECO_SRC)/:g' \
	    > $(MECO_GATE_DIR)/plusargs.txt
	@test -s $(MECO_GATE_DIR)/plusargs.txt || { echo "$@: FAIL, no run $(MECO_GATE_RUN) in $(MECO_BENCH_JSON)"; exit 1; }
	@for flop in $(MECO_GATE_FLOPS); do \
	    $(PYTHON) scripts/cut_output_reset.py $(MECO_GATE_NETLIST) $$flop $(MECO_GATE_DIR)/$$flop.v | sed 's: in .*::'; done
	@for copy in final $(MECO_GATE_FLOPS); do \
	    netlist=$(MECO_GATE_DIR)/$$copy.v; [ $$copy = final ] && netlist=$(MECO_GATE_NETLIST); \
	    printf '%s\n' +define+FUNCTIONAL $(SIM_CELL_MODELS) $$netlist $(MECO_TB_FILES) > $(MECO_GATE_DIR)/$$copy.f; \
	    ( $(call check_simulate,$(MECO_GATE_DIR)/$$copy.f,rdp_tb,$(CHECK_NETLIST_OPTIONS) $$(cat $(MECO_GATE_DIR)/plusargs.txt),$(MECO_GATE_DIR)/$$copy.log); \
	      echo $$? > $(MECO_GATE_DIR)/$$copy.status ) & \
	done; wait
	@status=$$(cat $(MECO_GATE_DIR)/final.status); \
	if [ "$$status" -ne 0 ] || ! grep -q '^BENCH PASS' $(MECO_GATE_DIR)/final.log || grep -q 'BENCH FAIL\|ERROR' $(MECO_GATE_DIR)/final.log; then \
	    grep -m 3 'BENCH FAIL\|ERROR' $(MECO_GATE_DIR)/final.log; echo "$@: FAIL, run $(MECO_GATE_RUN) on $(MECO_GATE_NETLIST) (exit $$status)"; exit 1; fi
	@grep -h '^summary\|^$(MECO_GATE_RUN):' $(MECO_GATE_DIR)/final.log
	@failed=0; for flop in $(MECO_GATE_FLOPS); do \
	    if grep -q '^BENCH PASS' $(MECO_GATE_DIR)/$$flop.log || ! grep -q 'BENCH FAIL' $(MECO_GATE_DIR)/$$flop.log; then \
	        echo "$@: FAIL, the copy with $$flop unreset passed"; failed=1; \
	    else echo "$$flop unreset: $$(grep -m 1 'BENCH FAIL' $(MECO_GATE_DIR)/$$flop.log)"; fi; done; [ $$failed -eq 0 ]
	@echo "$@: PASS, run $(MECO_GATE_RUN) on the final netlist from X, and each copy with a listed flip-flop unreset fails it"

# ============================================================================
# Locked bench of release 1.1 on release 1.5
# ============================================================================

# Release 1.1's bench expects STATUS bit 4 at 0, so a run that reads STATUS
# after a dwell with a detection stops at that read. Such a run counts as
# a stop by the change only when the first failure is a STATUS read whose
# value differs from the expected one in bit 4 alone; the checks behind
# that read do not run, and the table says so.
MECO_LOCKED       := $(MECO_DIR)/locked
MECO_LOCKED_BENCH := $(MECO_LOCKED)/verilator/bench
MECO_LOCKED_JSON  := eco/detect/design.json
meco_locked_field = $(PYTHON) -c 'import json, sys; \
    bench = json.load(open(sys.argv[1]))["bench"]; \
    print("\n".join(bench[sys.argv[2]]).replace("build/eco/detect/src/", sys.argv[3] + "/"))' \
    $(MECO_LOCKED_JSON) $(1) $(ECO_SRC)

$(MECO_LOCKED)/inputs.sha256: $(MECO_SRC)/applied $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(call meco_rtl_files,$(MECO_SRC)) $(shell $(call meco_locked_field,files)) \
	    $(MECO_LOCKED_JSON) tools/meco.mk,$(shell $(VERILATOR) --version))

$(MECO_LOCKED_BENCH): $(MECO_LOCKED)/inputs.sha256
	@mkdir -p $(@D)
	$(call meco_verilate,$@,$(call meco_rtl_files,$(MECO_SRC)) $(shell $(call meco_locked_field,files)))

.PHONY: meco-locked-bench
meco-locked-bench: $(MECO_LOCKED_BENCH)
	@mkdir -p $(MECO_LOCKED)
	@$(call meco_locked_field,plusargs) \
	    | awk '{ name = ""; for (i = 1; i <= NF; i++) { if ($$i ~ /^\+test=/) name = substr($$i, 7); \
	        if ($$i ~ /^\+seed=/) seed = "_" substr($$i, 7) } print name seed " " $$0; seed = "" }' > $(MECO_LOCKED)/runs.txt
	@$(call meco_list,$(MECO_LOCKED)/runs.txt,$(MECO_LOCKED_BENCH),,) > $(MECO_LOCKED)/list.txt
	@$(call meco_run_list,$(MECO_LOCKED)/list.txt,$(MECO_LOCKED)/runs)
	@printf '%-14s %-22s %s\n' run verdict first_failure; \
	while read name arguments; do \
	    log=$(MECO_LOCKED)/runs/$$name.log; first=$$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' $$log || true); \
	    if grep -q '^BENCH PASS' $$log && [ -z "$$first" ]; then verdict=PASS; \
	    elif values=$$(echo "$$first" | sed -n 's/.*read of 0x04 accepted at cycle [0-9]* returned \([0-9a-f]*\), expected \([0-9a-f]*\).*/\1 \2/p') \
	        && [ -n "$$values" ] && [ $$(( 0x$${values% *} ^ 0x$${values#* } )) -eq 16 ]; then verdict="stopped by STATUS[4]"; \
	    else verdict=FAIL; fi; \
	    printf '%-14s %-22s %s\n' $$name "$$verdict" "$${first:--}"; \
	done < $(MECO_LOCKED)/runs.txt | tee $(MECO_LOCKED)/summary.txt; \
	failed=$$(awk '$$2 == "FAIL"' $(MECO_LOCKED)/summary.txt | wc -l); stopped=$$(grep -c 'stopped by' $(MECO_LOCKED)/summary.txt || true); \
	runs=$$(wc -l < $(MECO_LOCKED)/runs.txt); \
	if [ $$failed -ne 0 ]; then echo "meco-locked-bench: FAIL in $$failed of $$runs runs"; exit 1; fi; \
	echo "meco-locked-bench: $$((runs - stopped)) of $$runs runs pass, $$stopped stop at a STATUS read that differs in bit 4 alone"
