source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl

set source $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $source/6_final.sdc
set block [ord::get_db_block]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental

# EDITS
# Each edit adds the nets whose pins it changes to changed_nets, and every cell that it
# places or resizes to placed_cells. Spare gates are reconnected here, with no change
# to the placement.
set changed_nets {}
set placed_cells {}

if {[llength $placed_cells]} {
  remove_fillers
  apply_padding
  detailed_placement
}
foreach net_name [lsort -unique $changed_nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 991 "ECO: [llength $changed_nets] nets rerouted, [llength $placed_cells] cells placed."

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

if {[llength $placed_cells]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ORFS's final report and GDS of this variant start from these.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
