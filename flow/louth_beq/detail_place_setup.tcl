source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/channels.tcl
source $::env(FLOW_LIB_DIR)/port_registers.tcl
remove_channel_blockages
release_port_registers $::env(REGISTERS_AT_PINS)
source $::env(BLOCK_DIR)/place_setup.tcl
