source $::env(BLOCK_DIR)/place_setup.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/channels.tcl
source $::env(FLOW_LIB_DIR)/port_registers.tcl

# WEST STRIP
# The west strip is given back to placement. Beside the sample pins it has 22 rows of
# 30 um, each with room for one padded scan flop, against 33 sample-port registers, and
# the sample paths keep over 3 ns of setup slack wherever the placer puts them. The south
# strip keeps its blockage for the clk trunk and the test-port buffers (runs/placement.rst).
remove_strip_blockage west

# SOFT-STREAM REGISTERS
# The soft_* output registers and every register that soft_ready reaches in one cycle are
# held beside their pins in channel C. Left free, the drain was split across soft_mem0, and
# the path from soft_ready went three times round the west end of the SRAM (1,777 um of
# routed wire on one net of 221 um half perimeter).
place_port_registers $::env(REGISTERS_AT_PINS)
