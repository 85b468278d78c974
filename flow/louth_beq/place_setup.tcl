source $::env(FLOW_LIB_DIR)/padding.tcl
apply_padding

# Buffers from repair join the supplies here, before they are legalized.
global_connect
