source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_route.tcl
source $::env(FLOW_LIB_DIR)/trunk_guides.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# MARKERS
# The detailed router leaves Metal4 shorts where a global route dropped to Metal4 inside
# an SRAM's pin band to climb to Metal5, on top of the SRAM's Metal4 supply pins. The
# global router saw those pins as free track, since the SRAMs are typed CORE for its grid.
# Every signal net in a marker of the router's report is routed again here, on a grid
# that blocks every layer over the SRAMs, so that its new route stays off them.
proc marker_nets {path} {
  set stream [open $path]
  set nets {}
  set markers 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      incr markers
      foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $stream
  return [list $markers [lsort -unique $nets]]
}

lassign [marker_nets $reports/5_route_drc_drt.rpt] markers names
set nets {}
foreach name $names {
  # Names are looked up as the report writes them, then with its escapes removed.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 971 "Net $name of the router's report is not in the database."
  }
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend nets $net
  }
}
utl::info FLW 1017 "$markers markers after detailed routing, [llength $nets] signal nets to route again."

# REROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
apply_padding
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
  trunk_guides_rewrite
  route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $reports/5_route_repair_drc.rpt -droute_end_iter $::env(ROUTE_REPAIR_ITERATIONS) \
    -verbose 1
}

# ANTENNAS
# ORFS's antenna loop after detailed routing is skipped, so its rounds run here, on the
# nets that the repair leaves dirty.
set round 0
while {[check_antennas -report_file $reports/route_repair_antennas.rpt] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  # The repair places its diodes against padded cells (three on the last routed database).
  trunk_repair_antennas $reports/route_repair_antennas.rpt [placed_cells]
  route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $reports/5_route_repair_drc.rpt -droute_end_iter $::env(ROUTE_REPAIR_ITERATIONS) \
    -verbose 1
  incr round
}
utl::info FLW 1018 "$round antenna repair rounds after detailed routing."
global_connect

orfs_write_db $results/5_2_route_repair.odb
