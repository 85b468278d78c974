source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/channels.tcl
remove_channel_blockages
source $::env(BLOCK_DIR)/place_setup.tcl
