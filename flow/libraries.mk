# ----------------------------------------------------------------------------
# libraries.mk : cell and SRAM views read by every step
# ----------------------------------------------------------------------------

# Synthesis, the equivalence check, the simulator, the layout and sign-off
# all read the flow platform's views of the kit (standard-cell Liberty
# revision 0.1.3). The kit's own libs.ref holds a newer revision (0.1.4),
# which is read nowhere, so that the netlist is mapped and sized against
# the tables that sign it off.
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY_DIR  ?= $(BUILD)/liberty
export PLATFORM_DIR LIBERTY_DIR

LIB_SRAMS      := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
LIB_CELLS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_CELLS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_SRAMS_SLOW := $(foreach cell,$(LIB_SRAMS),$(LIBERTY_DIR)/$(cell)_slow_1p08V_125C.lib)
LIB_SRAMS_FAST := $(foreach cell,$(LIB_SRAMS),$(LIBERTY_DIR)/$(cell)_fast_1p32V_m55C.lib)
LIB_SLOW       := $(LIB_CELLS_SLOW) $(LIB_SRAMS_SLOW)
LIB_FAST       := $(LIB_CELLS_FAST) $(LIB_SRAMS_FAST)

LEF_TECH  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEF_CELLS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LEF_SRAMS := $(foreach cell,$(LIB_SRAMS),$(PLATFORM_DIR)/lef/$(cell).lef)
LEF_ALL   := $(LEF_TECH) $(LEF_CELLS) $(LEF_SRAMS)

# Simulation models
# The platform's cell models carry their primitives. Its SRAM models are
# those of the kit and instantiate the kit's behavioural core, which the
# platform does not hold.
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v \
                   $(foreach cell,$(LIB_SRAMS),$(PLATFORM_DIR)/verilog/$(cell).v) \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# SRAM Liberty
# The platform's SRAM views give the read data's capacitance limit as
# 6.4e-14 in a library whose unit is pF, which a timer takes as no load at
# all. The run-time copies give the intended 0.064 pF, as sign-off does.
$(LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/\(max_capacitance *: *\)"6\.4e-14"/\10.064/' $< > $@
	@grep -q "max_capacitance *: *0.064 *;" $@ || { echo "libraries: no capacitance limit mended in $@"; rm -f $@; exit 1; }

.PHONY: libraries
libraries: $(LIB_SRAMS_SLOW) $(LIB_SRAMS_FAST)
