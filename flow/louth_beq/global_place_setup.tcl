source $::env(BLOCK_DIR)/place_setup.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/channels.tcl

# WEST STRIP
# The west strip is given back to placement. Beside the sample pins it has 22 rows of
# 30 um, each with room for one padded scan flop, against 33 sample-port registers, and
# the sample paths keep over 3 ns of setup slack wherever the placer puts them. The south
# strip keeps its blockage for the clk trunk and the test-port buffers (runs/placement.rst).
remove_strip_blockage west
