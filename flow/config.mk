REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cauca_vse
export DESIGN_NICKNAME = cauca_vse
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(addprefix $(REPOSITORY)/,$(shell jq -r '.files[]' $(REPOSITORY)/design.json))
export SDC_FILE = $(REPOSITORY)/flow/sdc/func.sdc
export SYNTH_HDL_FRONTEND = slang

# kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_2P_512x16_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# synthesis maps against the slow corner, where the clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
