source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_route.tcl
source $::env(FLOW_LIB_DIR)/parasitics.tcl
source $::env(FLOW_LIB_DIR)/trunk_guides.tcl
load_design 5_2_route_repair.odb 5_1_grt.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# TIMING ON THE ROUTED WIRES
# The first full sign-off run read setup, hold, slew and load misses on the extracted
# wires that the repairs at global route had not seen: nets that the route repair sent
# round the SRAMs, and SRAM inputs whose hold the global routes overstated. They are
# repaired here on OpenRCX's extraction of the routed database (route_extract.tcl), read
# with sign-off's capacitance factors.
proc summary {path} {
  set stream [open $path w]
  foreach corner {slow fast} {
    puts $stream [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  # The fanout count is left out: sta::max_fanout_violation_count crashes here.
  puts $stream [format "slew misses %d, load misses %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $stream
  set stream [open $path]
  puts [read $stream]
  close $stream
}

# Pins of every net, and place and master of every cell, before the edits.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_propagated_clock [all_clocks]
read_signoff_spef $results/5_2_route_repair.spef
summary $reports/route_eco_before.rpt

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
apply_padding
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose

# The resizer judges the nets that it makes here without wire (EST-0027) and gives each an
# sg13g2_buf_1, which drove 0.73 to 2.26 ns into SRAM inputs limited to 0.595 ns on route-3.
# Each new buffer whose net spreads over the given length is upsized before timing repair.
set spread_limit [ord::microns_to_dbu $::env(ROUTE_ECO_BUFFER_SPREAD)]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$spread > $spread_limit} {
    replace_cell [$inst getName] $::env(ROUTE_ECO_BUFFER)
    utl::info FLW 908 "[$inst getName] to $::env(ROUTE_ECO_BUFFER) for [ord::dbu_to_microns $spread] um of spread."
  }
}
repair_timing -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
move_to_load_side $cells_before $::env(ROUTE_MACRO_REACH)

# Only new and resized cells move: every other placed cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A padding miss left by earlier stages is reported here and judged by the rule report on
# the final database; an overlap or an off-row cell would also be reported and stop the
# detailed router.
if {[catch {check_placement -verbose -report_file_name $reports/route_eco_check_placement.rpt} message]} {
  utl::warn FLW 995 "Placement check after the route ECO: $message (see route_eco_check_placement.rpt)"
}

# Nets whose pins changed, or whose cells moved or changed master, are routed again.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 994 "Route ECO: [dict size $moved] cells new, moved or resized, $rerouted nets routed again."
global_route -end_incremental -congestion_report_file $reports/congestion_route_eco.rpt
trunk_guides_rewrite

# DETAILED ROUTE
route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $reports/5_route_eco_drc.rpt -droute_end_iter $::env(ROUTE_ECO_ITERATIONS) -verbose 1
set round 0
while {[check_antennas -report_file $reports/route_eco_antennas.rpt] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  trunk_repair_antennas $reports/route_eco_antennas.rpt [placed_cells]
  route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $reports/5_route_eco_drc.rpt -droute_end_iter $::env(ROUTE_ECO_ITERATIONS) \
    -verbose 1
  incr round
}
global_connect

orfs_write_db $results/5_2_route.odb

# Extraction orders the wires, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route.spef
read_signoff_spef $results/5_2_route.spef
summary $reports/route_eco_after.rpt
