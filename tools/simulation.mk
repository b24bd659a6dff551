# ============================================================================
# simulation.mk : testbench runs in Verilator and Poppy
# ============================================================================

SIM_DIR    := $(BUILD)/sim
SIM_PERIOD := 7.5
TB_TOP     := rdp_tb
TB_FILES   := tb/rdp_reference.sv tb/rdp_pins.sv tb/rdp_watch.sv tb/rdp_tb.sv

# Cell and SRAM models of flow/libraries.mk
SIM_MODELS := $(SIM_CELL_MODELS)
SIM_DEFINES := FUNCTIONAL UNIT_DELAY=
SIM_INPUTS  := $(RTL_LIST) $(RTL_FILES) $(TB_FILES) tools/simulation.mk

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

SIM_RUNS := workload random_1 random_2 extreme stalls tlast reset_core reset_axi \
            reset_both registers start_reset

SIM_ARGS_workload    := +test=workload
SIM_ARGS_random_1    := +test=random +seed=1
SIM_ARGS_random_2    := +test=random +seed=2
SIM_ARGS_extreme     := +test=extreme
SIM_ARGS_stalls      := +test=stalls
SIM_ARGS_tlast       := +test=tlast
SIM_ARGS_reset_core  := +test=reset_core
SIM_ARGS_reset_axi   := +test=reset_axi
SIM_ARGS_reset_both  := +test=reset_both +seed=1
SIM_ARGS_registers   := +test=registers
SIM_ARGS_start_reset := +test=start_reset

# A run passes when its last verdict is BENCH PASS and nothing failed.
# $(call sim_verdict,LOG,NAME)
define sim_verdict
	@if grep -q 'BENCH FAIL\|%Error\|%Fatal' $(1) || ! grep -q '^BENCH PASS' $(1); then \
	    echo "$(2): $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $(1) || echo 'no BENCH PASS')"; exit 1; \
	else echo "$(2): BENCH PASS"; fi
endef

# ----------------------------------------------------------------------------
# Verilator, two-state, as sign-off builds the bench
# ----------------------------------------------------------------------------

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY \
                   --x-initial unique --x-assign unique
VERILATOR_DIR   := $(SIM_DIR)/verilator

.PHONY: sim sim-build $(addprefix sim-,$(SIM_RUNS))
sim: $(addprefix sim-,$(SIM_RUNS))
sim-build: $(VERILATOR_DIR)/bench

$(VERILATOR_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SIM_INPUTS),$(shell $(VERILATOR) --version))

$(VERILATOR_DIR)/bench: $(VERILATOR_DIR)/inputs.sha256
	rm -rf $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) $(addprefix -D,$(SIM_DEFINES)) --top-module $(TB_TOP) \
	    --Mdir $(@D)/obj -o $(abspath $@) $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(VERILATOR_DIR)/bench
	$< +verilator+seed+1 $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(VERILATOR_DIR)/$*.log 2>&1 || true
	$(call sim_verdict,$(VERILATOR_DIR)/$*.log,$*)

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------

POPPY     := poppy
POPPY_DIR := $(SIM_DIR)/poppy
POPPY_RUNS := $(addprefix sim-poppy-,$(SIM_RUNS))

.PHONY: sim-poppy $(POPPY_RUNS)
sim-poppy: $(POPPY_RUNS)

$(POPPY_DIR)/files.f: $(SIM_INPUTS)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(SIM_DEFINES)) $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) > $@

$(POPPY_RUNS): sim-poppy-%: $(POPPY_DIR)/files.f
	$(POPPY) sim -f $< --top $(TB_TOP) --seed 1 --timescale 1ns/1ps --threads $(THREADS) \
	    $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(POPPY_DIR)/$*.log 2>&1 || true
	$(call sim_verdict,$(POPPY_DIR)/$*.log,$*)
