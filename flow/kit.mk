# Files of the kit: standard cells and the SRAM macros (program memory 512x64, data memories 512x32 two-port)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF_FILE = $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE = $(KIT_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MEMORY_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
MEMORY_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
MEMORY_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MEMORY_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MEMORY_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
