# ----------------------------------------------------------------------------
# power.mk : workload power of every release with joint SRAM pin states
# ----------------------------------------------------------------------------

# Sign-off's power analysis weighs each state of an SRAM clock pin's energy
# table by the product of the enable, write and read duties, as if they
# were independent. This check takes the same workload's joint states at
# every clock edge from the bench, corrects each macro's figure of a
# sign-off run, and holds the total to the configuration's goal. Each
# release runs, and a miss or an error fails the target at the end.
SRAM_POWER_RUNS    ?= $(BUILD)/signoff
SRAM_POWER_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# $(call sram_power_report,NAME,COUNTS,RUN,OUT,EXTRA)
sram_power_report = python3 scripts/sram_power.py report --name $(1) --config signoff/$(1).toml --counts $(2) \
                    --run $(3) --liberty-dir $(SRAM_POWER_LIBERTY) --out $(4) $(5)

.PHONY: sram-power sram-power-selftest
sram-power: sram-power-counts
	@status=0; rm -f $(SRAM_POWER_DIR)/summary.txt; \
	for name in $(SRAM_POWER_NAMES); do \
	    if $(call sram_power_report,$$name,$(SRAM_POWER_DIR)/$$name/workload.log,$(SRAM_POWER_RUNS)/$$name,$(SRAM_POWER_DIR)/$$name/report.txt) \
	        > /dev/null 2> $(SRAM_POWER_DIR)/$$name/report.err; then \
	        tail -n 1 $(SRAM_POWER_DIR)/$$name/report.txt >> $(SRAM_POWER_DIR)/summary.txt; \
	    elif [ -s $(SRAM_POWER_DIR)/$$name/report.err ]; then \
	        cat $(SRAM_POWER_DIR)/$$name/report.err >> $(SRAM_POWER_DIR)/summary.txt; status=1; \
	    else tail -n 1 $(SRAM_POWER_DIR)/$$name/report.txt >> $(SRAM_POWER_DIR)/summary.txt; status=1; fi; \
	done; \
	cat $(SRAM_POWER_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "sram-power: FAIL, a release misses its goal or could not be judged"; exit 1; fi
	@echo "sram-power: no release misses its goal"

# Bad inputs made from release 1.1's counts and sign-off run: a macro left
# out of the counts, a bench run of another length, a duty that differs
# from sign-off's activity, a macro figure below the clock pin's share, and
# a goal below the figure. Each must fail, and the inputs as they stand
# must pass a goal above the figure.
SRAM_POWER_SELFTEST := $(SRAM_POWER_DIR)/selftest
SRAM_POWER_BASE     := rdp_detect

# $(call sram_power_expect,CASE,COUNTS,RUN,EXTRA,MESSAGE)
define sram_power_expect
	@if $(call sram_power_report,$(SRAM_POWER_BASE),$(2),$(3),$(SRAM_POWER_SELFTEST)/$(1).txt,$(4)) \
	    > $(SRAM_POWER_SELFTEST)/$(1).log 2>&1; then echo "sram-power-selftest: FAIL, $(1) passed"; exit 1; fi
	@grep -q "$(5)" $(SRAM_POWER_SELFTEST)/$(1).log \
	    || { echo "sram-power-selftest: FAIL, $(1) did not fail with '$(5)'"; cat $(SRAM_POWER_SELFTEST)/$(1).log; exit 1; }
	@echo "sram-power-selftest: $(1) fails: $$(grep -m1 -o "$(5).*\|MISS" $(SRAM_POWER_SELFTEST)/$(1).log | cut -c 1-90)"
endef

sram-power-selftest: sram-power-counts-$(SRAM_POWER_BASE)
	@rm -rf $(SRAM_POWER_SELFTEST); mkdir -p $(SRAM_POWER_SELFTEST)
	@counts=$(SRAM_POWER_DIR)/$(SRAM_POWER_BASE)/workload.log; run=$(SRAM_POWER_RUNS)/$(SRAM_POWER_BASE); \
	test -r $$run/report.json || { echo "sram-power-selftest: FAIL, no sign-off run $$run"; exit 1; }; \
	grep -v "SRAM ACCESS.*pair\[1\]\.u_low" $$counts > $(SRAM_POWER_SELFTEST)/counts_missing.txt; \
	sed 's/ length_ns \([0-9.]*\)/ length_ns 2\1/' $$counts > $(SRAM_POWER_SELFTEST)/counts_length.txt; \
	for case in duty share; do mkdir -p $(SRAM_POWER_SELFTEST)/$$case/power $(SRAM_POWER_SELFTEST)/$$case/activity; \
	    cp $$run/report.json $(SRAM_POWER_SELFTEST)/$$case/; done; \
	cp $$run/power/instances.tsv $(SRAM_POWER_SELFTEST)/duty/power/; \
	cp $$run/activity/activity.tcl $(SRAM_POWER_SELFTEST)/share/activity/; \
	sed '/pair\\\[0\\\]\.u_low\.u_macro\.A_REN)/s/ \([0-9.e+-]*\)}$$/ 0.2}/' $$run/activity/activity.tcl \
	    > $(SRAM_POWER_SELFTEST)/duty/activity/activity.tcl; \
	awk -F '\t' -v OFS='\t' '$$1 == "u_sample_store.pair[0].u_low.u_macro" { $$6 = $$6 / 2 } { print }' \
	    $$run/power/instances.tsv > $(SRAM_POWER_SELFTEST)/share/power/instances.tsv
	$(call sram_power_expect,missing,$(SRAM_POWER_SELFTEST)/counts_missing.txt,$(SRAM_POWER_RUNS)/$(SRAM_POWER_BASE),,no counts for the macros)
	$(call sram_power_expect,length,$(SRAM_POWER_SELFTEST)/counts_length.txt,$(SRAM_POWER_RUNS)/$(SRAM_POWER_BASE),,the bench ran)
	$(call sram_power_expect,duty,$(SRAM_POWER_DIR)/$(SRAM_POWER_BASE)/workload.log,$(SRAM_POWER_SELFTEST)/duty,,A_REN: duty)
	$(call sram_power_expect,share,$(SRAM_POWER_DIR)/$(SRAM_POWER_BASE)/workload.log,$(SRAM_POWER_SELFTEST)/share,,not read as assumed)
	$(call sram_power_expect,goal,$(SRAM_POWER_DIR)/$(SRAM_POWER_BASE)/workload.log,$(SRAM_POWER_RUNS)/$(SRAM_POWER_BASE),--goal 1.0,MISS)
	@$(call sram_power_report,$(SRAM_POWER_BASE),$(SRAM_POWER_DIR)/$(SRAM_POWER_BASE)/workload.log,$(SRAM_POWER_RUNS)/$(SRAM_POWER_BASE),$(SRAM_POWER_SELFTEST)/good.txt,--goal 1000) \
	    > $(SRAM_POWER_SELFTEST)/good.log 2>&1 || { echo "sram-power-selftest: FAIL, the inputs as they stand fail"; tail -n 3 $(SRAM_POWER_SELFTEST)/good.log; exit 1; }
	@echo "sram-power-selftest: five bad inputs fail, the good one passes"
