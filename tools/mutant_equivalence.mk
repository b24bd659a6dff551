# ============================================================================
# mutant_equivalence.mk : eqcheck of surviving mutants against their units
# ============================================================================

# Each job compares one unit holding a mutant of the code generator with the
# same unit as written, at the unit's ports and from a reset. The golden is
# the reference of the RTL, the candidate the synthesized mutant, and only
# exit 0 proves a mutant equivalent. The control jobs run the unit without a
# mutant and must prove, so that a failed proof is the mutant's and not the
# job's.

MUTANT_EQ_DIR     := $(BUILD)/mutant_equivalence
MUTANT_EQ_LIB     := $(LIB_CELLS_SLOW)
MUTANT_EQ_BUDGET  ?= 600
MUTANT_EQ_THREADS ?= $(THREADS)
MUTANT_EQ_UNITS   := codegen correlation
MUTANT_EQ_MUTANTS := 13 93
MUTANT_EQ_JOBS    := $(foreach unit,$(MUTANT_EQ_UNITS),$(unit)_none $(foreach mutant,$(MUTANT_EQ_MUTANTS),$(unit)_$(mutant)))

# Units: the code generator alone, and with the correlator on their shared clock
MUTANT_EQ_TOP_codegen     := rdp_codegen
MUTANT_EQ_RTL_codegen     :=
MUTANT_EQ_TOP_correlation := rdp_correlation
MUTANT_EQ_RTL_correlation := rtl/rdp_lag.sv rtl/rdp_correlator.sv tb/equivalence/rdp_correlation.sv

# Mutants of rtl/rdp_codegen.sv, numbered as the sign-off's draw numbers them
# 13: the count loads at every clock, with bit 8 of its next value inverted
# 93: the LFSR state steps at every clock that does not load
MUTANT_EQ_EDIT_none :=
MUTANT_EQ_EDIT_13   := s/end else if \(step\) begin(\s+)running <= segment_total;\s+if \(segment_last\) begin\s+count <= segment_total;\s+end\s+end/end else begin$$1if (step) begin$$1    running <= segment_total;$$1end$$1count <= ((step \& segment_last) ? segment_total : count) ^ 9\x27h100;\n        end/
MUTANT_EQ_EDIT_93   := s/end else if \(step\) begin(\s+)state <= advanced;/end else begin$$1state <= advanced;/

# Unit and mutant of a job folder named UNIT_MUTANT
eq_unit   = $(word 1,$(subst _, ,$*))
eq_mutant = $(word 2,$(subst _, ,$*))

.PHONY: mutant-equivalence
mutant-equivalence: $(foreach job,$(MUTANT_EQ_JOBS),$(MUTANT_EQ_DIR)/$(job)/result.txt)
	@printf '%-18s %s\n' job result
	@for job in $(MUTANT_EQ_JOBS); do printf '%-18s %s\n' $$job "$$(head -n 1 $(MUTANT_EQ_DIR)/$$job/result.txt)"; done

# A control that does not prove fails the set-up, and a mutant that no unit
# proves stays a survivor.
	@for unit in $(MUTANT_EQ_UNITS); do grep -q '^exit 0 ' $(MUTANT_EQ_DIR)/$${unit}_none/result.txt \
	    || { echo "mutant-equivalence: the control of $$unit did not prove"; exit 1; }; done
	@for mutant in $(MUTANT_EQ_MUTANTS); do proved=""; \
	    for unit in $(MUTANT_EQ_UNITS); do grep -q '^exit 0 ' $(MUTANT_EQ_DIR)/$${unit}_$$mutant/result.txt && proved="$$proved $$unit"; done; \
	    if [ -n "$$proved" ]; then echo "mutant $$mutant: equivalent at the ports of$$proved"; \
	    else echo "mutant $$mutant: not proved at any unit"; survivors="$$survivors $$mutant"; fi; \
	done; [ -z "$$survivors" ] || { echo "mutant-equivalence: survivors$$survivors"; exit 1; }

# ----------------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------------

# The result file is written whatever the exit, so that the summary can show
# every job. The checker refuses inputs beside its job and paths through a
# link, so the inputs lie one folder below and the run starts in the real path.
$(MUTANT_EQ_DIR)/%/result.txt: rtl/rdp_codegen.sv rtl/rdp_lag.sv rtl/rdp_correlator.sv tb/equivalence/rdp_correlation.sv \
                               tools/mutant_equivalence.mk $(MUTANT_EQ_LIB)
	rm -rf $(@D)
	mkdir -p $(@D)/in $(@D)/src
	perl -0pe '$(MUTANT_EQ_EDIT_$(eq_mutant))' rtl/rdp_codegen.sv > $(@D)/src/rdp_codegen.sv
	if [ "$(eq_mutant)" = none ]; then cmp -s rtl/rdp_codegen.sv $(@D)/src/rdp_codegen.sv; \
	else ! cmp -s rtl/rdp_codegen.sv $(@D)/src/rdp_codegen.sv || { echo "$*: the mutant edit matched nothing"; exit 1; }; fi
	cp $(MUTANT_EQ_LIB) $(@D)/in/
	$(SYNTH_TOOL) ref --top $(MUTANT_EQ_TOP_$(eq_unit)) --lib $(MUTANT_EQ_LIB) -o $(@D)/in/golden.v \
	    rtl/rdp_codegen.sv $(MUTANT_EQ_RTL_$(eq_unit)) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	$(SYNTH_TOOL) --top $(MUTANT_EQ_TOP_$(eq_unit)) --lib $(MUTANT_EQ_LIB) --same-polarity --registers keep \
	    --threads $(MUTANT_EQ_THREADS) --stages $(@D)/in/stages -o $(@D)/in/mutant.v \
	    $(@D)/src/rdp_codegen.sv $(MUTANT_EQ_RTL_$(eq_unit)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: '$(MUTANT_EQ_TOP_$(eq_unit))'" \
	    "verilog_design2_top: '$(MUTANT_EQ_TOP_$(eq_unit))'" \
	    "liberty_files: ['in/$(notdir $(MUTANT_EQ_LIB))']" \
	    "mode: replace" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 1" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(MUTANT_EQ_BUDGET)" \
	    "threads: $(MUTANT_EQ_THREADS)" \
	    "report_json: 'report.json'" > $(@D)/job.yaml
	cd $$(realpath $(@D)) && start=$$(date +%s) && status=0 \
	    && { $(EQ_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } \
	    && echo "exit $$status after $$(( $$(date +%s) - start )) s" > result.txt \
	    && { grep -m 1 'Verdict' run.log | sed 's/.*Verdict: //' | cut -c 1-160 >> result.txt || true; }
