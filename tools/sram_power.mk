# ============================================================================
# sram_power.mk : SRAM access counts of each release's workload in Poppy
# ============================================================================

SRAM_POWER_DIR   := $(BUILD)/sram_power
SRAM_POWER_NAMES := rdp rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco rdp_compact rdp_mem
SRAM_POWER_COUNTER := power/sram_access_count.sv

SRAM_POWER_CELLS_rdp_mem := $(MEM_SRAMS)
SRAM_POWER_MODELS_rdp_mem := $(MEM_SIM_MODELS)
sram_power_cells  = $(or $(SRAM_POWER_CELLS_$(1)),$(LIB_SRAMS))
sram_power_models = $(or $(SRAM_POWER_MODELS_$(1)),$(SIM_CELL_MODELS))

# The workload of the sign-off configuration, on its design file's RTL and
# bench, with a counter bound to every SRAM macro
.PHONY: sram-power-counts $(addprefix sram-power-counts-,$(SRAM_POWER_NAMES))
sram-power-counts: $(addprefix sram-power-counts-,$(SRAM_POWER_NAMES))

$(addprefix sram-power-counts-,$(SRAM_POWER_NAMES)): sram-power-counts-%: scripts/sram_power.py $(SRAM_POWER_COUNTER)
	@rm -rf $(SRAM_POWER_DIR)/$*; mkdir -p $(SRAM_POWER_DIR)/$*
	python3 scripts/sram_power.py bench --config signoff/$*.toml --counter $(SRAM_POWER_COUNTER) \
	    --out $(SRAM_POWER_DIR)/$* --cells $(call sram_power_cells,$*) --models $(call sram_power_models,$*) \
	    --defines $(addprefix +define+,$(SIM_DEFINES))
	@bench=$(SRAM_POWER_DIR)/$*/bench.txt; \
	poppy sim -f $(SRAM_POWER_DIR)/$*/files.f --top $$(sed -n 's/^top //p' $$bench) --seed 1 --timescale 1ns/1ps \
	    --threads $(THREADS) $$(sed -n 's/^plusargs //p' $$bench) +period_ns=$$(sed -n 's/^period_ns //p' $$bench) \
	    > $(SRAM_POWER_DIR)/$*/workload.log 2>&1 || true
	$(call sim_verdict,$(SRAM_POWER_DIR)/$*/workload.log,sram-power-counts-$*)
