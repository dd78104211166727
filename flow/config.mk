# ILION-SED flow settings

export DESIGN_NAME = ilion_sed
export DESIGN_NICKNAME = ilion_sed
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LIB = $(IHP_DIR)/lib

# libraries by corner
export TECH_LEF = $(IHP_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(IHP_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# synthesis
export SDC_FILE = $(FLOW_DIR)sdc/ilion_sed_func.sdc
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis with the stock ABC script. Kept hierarchical, the delay script gave 108,400 logic
# cells against the size bar of 96,000, and the stock script alone lost 1.2 ns at placement, since it
# cannot map across module boundaries. Flat, the stock script gives 89,400 cells at the same placed
# slack. Cells made by ABC lose their unit's prefix, so the report by unit counts mainly registers.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
