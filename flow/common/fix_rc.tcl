# Parasitics of the routed database for the repair stage, extracted in a session of its
# own: an extraction in the repair's session drops the router's patches, and the router
# then stops on the broken nets.
source flow/common/extract.tcl
read_db $::env(BUILD_DIR)/$::env(FIX_INPUT)
extract_with_vias $::env(BUILD_DIR)/fix_in.spef
