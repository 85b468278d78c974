source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_guides.tcl
load_design 4_cts.odb 4_cts.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# LAYERS
# The clock stage leaves the trunk's layer range in the database. Without it the trunk
# would be routed on any layer, so a missing or different range stops the stage.
set clock_bottom [[$tech findLayer $::env(CLOCK_MIN_LAYER)] getRoutingLevel]
set clock_top [[$tech findLayer $::env(CLOCK_MAX_LAYER)] getRoutingLevel]
if {[$block getMinLayerForClock] != $clock_bottom || [$block getMaxLayerForClock] != $clock_top} {
  utl::error FLW 961 "Clock layers in the database are levels [$block getMinLayerForClock] to\
    [$block getMaxLayerForClock], expected $::env(CLOCK_MIN_LAYER) to $::env(CLOCK_MAX_LAYER)."
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::info FLW 962 "Signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
  clock trunk on $::env(CLOCK_MIN_LAYER) to $::env(CLOCK_MAX_LAYER)."

foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# PIN ACCESS
apply_padding
pin_access

# GLOBAL ROUTE
# The global router blocks every routing layer over a BLOCK master, so it saw no Metal5
# over the SRAMs, which obstruct only Metal1 to Metal4. The SRAM masters are typed CORE
# while the grid is built, so that their own obstructions set the capacity. A CORE
# master's supply pins are no obstruction, and guides over the SRAMs' Metal4 supply pins
# left shorts that the detailed router could not repair. With the pins and obstructions
# together, Metal4 over an SRAM is all but full, so it is blocked over each SRAM for that
# call. The floorplan keeps the gcells of the pin rows outside the macros.
set macro_masters {}
set macro_blockages {}
set metal4 [$tech findLayer Metal4]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_blockages [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$master ni $macro_masters} {
    lappend macro_masters $master
  }
}
foreach master $macro_masters {
  $master setType CORE
}
set failed [catch {
  global_route -congestion_report_file $reports/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} message]
foreach master $macro_masters {
  $master setType BLOCK
}
foreach obstruction $macro_blockages {
  odb::dbObstruction_destroy $obstruction
}
if {$failed} {
  write_db $results/5_1_grt-failed.odb
  utl::error FLW 963 "Global routing left overflow, see $reports/congestion.rpt: $message"
}

# REPAIR
# Nets that must go round the SRAM strips come out far longer than placement estimated
# (0.27 pF on an o21ai_1, 4 ns of slew), and the SRAM clock pins later than the registers'
# by up to 0.46 ns at the fast corner. Slew, setup and hold are repaired again on the
# global routes, with the margins of the clock stage.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The routed wires read loads and slews well over those of the global routes (0.429 pF on
# an inv_1 whose global route had passed repair), so slew and load are repaired with margins.
set kept [placed_cells]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose

global_route -start_incremental
move_to_load_side $kept $::env(ROUTE_MACRO_REACH)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
set kept [placed_cells]
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

global_route -start_incremental
move_to_load_side $kept $::env(ROUTE_MACRO_REACH)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
set summary [open $reports/grt_timing.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary [format "slew misses %d, load misses %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
close $summary
set stream [open $reports/grt_timing.rpt]
puts [read $stream]
close $stream

# ANTENNAS
# A margin of 30% on the ratio leaves room for the detailed router's own wire.
repair_antennas -iterations 5 -ratio_margin 30
# The diodes were placed against padded cells (five on the last routed database), so they
# are legalized again with the padding in force.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt
global_connect
check_placement -verbose -report_file_name $reports/grt_check_placement.rpt
check_antennas -report_file $reports/grt_antennas.rpt

# TRUNK GUIDES
trunk_guides_rewrite
write_guides $results/route.guide
orfs_write_db $results/5_1_grt.odb
orfs_write_sdc $results/5_1_grt.sdc
