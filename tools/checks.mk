# ============================================================================
# checks.mk : simulator command lines of the project's own checks
# ============================================================================

# Poppy simulates in four states from X. Netlists run with the kit's cell
# models and their specify blocks off, so every cell is zero-delay.
CHECK_SIMULATOR       := poppy sim --seed 1 --timescale 1ns/1ps --threads $(THREADS)
CHECK_NETLIST_OPTIONS := -nospecify
CHECK_SIM_SECONDS     ?= 600

# $(call check_simulate,FILE_LIST,TOP,OPTIONS,LOG)
check_simulate = timeout $(CHECK_SIM_SECONDS) $(CHECK_SIMULATOR) -f $(1) --top $(2) $(3) > $(4) 2>&1
