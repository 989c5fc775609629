export PLATFORM = asap7
export DESIGN_NAME = taa_bank_tile

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/$(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/$(SDC_DIR)/taa_bank_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# map at the slow corner, for the period and not for area
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
