source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl
apply_padding

# SCAN CHAINS
# The chains are stitched on the legal placement, after detailed placement, so each flop
# is joined to neighbours that stay where they are. Only the port buffers and the repair
# buffers below are new, and the legalization after the tree places them.
source $::env(BLOCK_DIR)/scan_stitch.tcl

# The new scan nets reach across stripes and to the test pins, so their slew and load are
# repaired before the tree is built. scan_en is held by case analysis in the SDC, which
# keeps repair off its net, so it is freed here as it is for timing repair after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# CLOCK TREE
# The tree builder, the leaf balance and repair after the tree all time the clock on
# these values, which replace the platform's clock wire RC.
foreach {corner resistance capacitance} $::env(CLOCK_WIRE_RC) {
  set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $capacitance
}
source $::env(BLOCK_DIR)/clock.tcl
global_connect
