source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_route.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# TRUNK PASS
set report $::env(REPORTS_DIR)/5_route_drc_trunk.rpt
trunk_route [trunk_nets] -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS) -verbose 1 -output_drc $report

# The trunk is frozen in every later pass, so none of them could repair a marker left here.
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
if {$markers} {
  utl::error FLW 1031 "$markers markers after the trunk pass, see $report."
}
set block [ord::get_db_block]
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1032 "Trunk net [$net getName] has no wire after the trunk pass."
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_trunk.odb
