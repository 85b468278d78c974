source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/reserved_tracks.tcl
source $::env(FLOW_LIB_DIR)/rail_stacks.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl

restore_straps
build_rail_stacks
check_rail_feeds

# The reserved tracks are blocked only now, because pdngen leaves out every
# strap near a Metal5 obstruction.
block_reserved_tracks

check_supplies
