export PLATFORM = asap7
export DESIGN_NAME = taa_extract

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/$(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/$(SDC_DIR)/taa_extract.func.sdc
export SYNTH_HDL_FRONTEND = slang

# map at the slow corner, for the period and not for area
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_ARGS = -noabc

# flat but for the group readers, which keep their own modules
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/taa_extract/synth_keep.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
