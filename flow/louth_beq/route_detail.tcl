source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_route.tcl
load_design 5_1_trunk.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The trunk is routed already and stays frozen, so this is ORFS's detailed route of the
# other nets.
route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1

# Antennas are repaired in the route repair, on the nets left after it.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1033 "Nets left open after detailed routing."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
