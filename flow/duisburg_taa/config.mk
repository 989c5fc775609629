export PLATFORM = asap7
export DESIGN_NAME = duisburg_taa

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/$(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/$(SDC_DIR)/duisburg_taa.func.sdc
export SYNTH_HDL_FRONTEND = slang

# the partitions are hardened on their own and enter the top as their abstracts
export SYNTH_BLACKBOXES = taa_bank_tile taa_extract

# The tile's RTL names the SRAM, and the frontend wants a definition of every module in
# the files it reads, even those inside a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# map at the slow corner, for the period and not for area
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
