# ULSYNC synthesis settings

export DESIGN_NAME = ulsync
export PLATFORM = ihp-sg13g2

# Sources
# The Makefile passes PROJECT_DIR, RTL_DIR and TECH_DIR, and LANES for a size study.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where the core clock is specified
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Cell lists from the technology set-up
include $(TECH_DIR)/roles.mk

# Mapping
# ABC's area script maps for delay as well.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
# The allocation and result tables are flip-flop arrays by design, the largest of 5,120 bits.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
