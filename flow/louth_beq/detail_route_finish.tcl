source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_fence.tcl

# TRUNK REROUTE
# The pass writes the marker report again, so the route repair reads the markers left
# after it.
trunk_reroute -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(TRUNK_REROUTE_ITERATIONS) \
  -verbose 1
