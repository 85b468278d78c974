source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/padding.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/trunk_route.tcl
source $::env(FLOW_LIB_DIR)/trunk_guides.tcl

set source $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
source $::env(FLOW_LIB_DIR)/parasitics.tcl
file copy -force $source/6_final.spef $results/eco.spef
read_signoff_spef $results/eco.spef
set ::clock_tree_built 1
read_sdc $source/6_final.sdc
set block [ord::get_db_block]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# EDITS
# The buffers and inverters that drive nets over the slew or load limit at slow are upsized
# (an sg13g2_buf_1 into 1,064 um of wire round capture_mem2 on route-3). Hold is repaired
# again after, since the faster edges reach the SRAM inputs sooner.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set_propagated_clock [all_clocks]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Sign-off extracts again, and its figures differ a little from OpenRCX's even with the
# same capacitance factors. Every pin within the margins of its limit counts as over it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4 -corner slow
set checks [sta::redirect_string_end]
set drivers [dict create]
set margin ""
set pins_read 0
set pattern {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)}
foreach line [split $checks "\n"] {
  if {[string match "max slew*" $line]} {
    set margin $::env(ECO_SLEW_MARGIN)
  } elseif {[string match "max capacitance*" $line]} {
    set margin $::env(ECO_CAP_MARGIN)
  }
  if {![regexp $pattern $line whole name limit value]} {
    continue
  }
  incr pins_read
  if {$value <= $limit * (1 - $margin / 100.0)} {
    continue
  }
  utl::info FLW 990 "ECO: $name at $value for a limit of $limit."
  # The report gives instance names without the database's escapes.
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 999 "ECO: pin $name of the limit report is not in the database."
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set drivers [[$candidate getInst] getName]/[[$candidate getMTerm] getName] $candidate
    }
  }
}
if {$pins_read == 0} {
  utl::error FLW 984 "ECO: the slew and load report has no pin."
}
# An SRAM output cannot be upsized. Its net gets a buffer just outside the pin, which takes
# every load (route-5 left u_capture_mem2's A_DOUT[50] at 65.02 fF for 64).
set upsized 0
set buffered 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [$driver getAvgXY] found x y
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [um 4] : [$box yMin] - [um 4]}]
    insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -net [[$driver getNet] getName] \
      -location [list [to_um $x] [to_um $y]] -buffer_name eco_macro_buffer_$buffered
    utl::info FLW 1021 "ECO: $name buffered by $::env(ECO_MACRO_BUFFER)."
    incr buffered
    continue
  }
  # A logic cell gets a buffer at its output, which takes every load (an sg13g2_a21oi_2 drove
  # 1,790 um round soft_mem1 at 2.567 ns of slew on route-13a).
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master whole function strength]} {
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net [[$driver getNet] getName] \
      -location [list [to_um $x] [to_um $y]] -buffer_name eco_driver_buffer_$buffered
    utl::info FLW 1022 "ECO: $name ($master) buffered by $::env(ECO_DRIVER_BUFFER)."
    incr buffered
    continue
  }
  if {$strength >= 16} {
    utl::warn FLW 996 "ECO: $name ($master) drives a net over its limit and is left as it is."
    continue
  }
  set target sg13g2_${function}_[expr {$strength < 8 ? 8 : 16}]
  replace_cell [$inst getName] $target
  utl::info FLW 997 "ECO: [$inst getName] $master to $target."
  incr upsized
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only the edited cells move.
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    dict set kept $name 1
  }
}
remove_fillers
apply_padding
legalize_new_cells $kept

# The resizer has already removed the wires of the nets that it touched, while the global
# router's incremental mode is on, so every changed net is counted, with or without a wire.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {![dict exists $kept [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental
trunk_guides_rewrite
utl::info FLW 991 "ECO: $upsized drivers upsized, $buffered outputs buffered, $rerouted nets routed again."

# DETAILED ROUTE
route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  trunk_repair_antennas $::env(REPORTS_DIR)/eco_antennas.rpt [placed_cells]
  route_with_trunk $::env(TRUNK_ROUTE_ITERATIONS) -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/eco_check_placement.rpt} message]} {
  utl::warn FLW 998 "Placement check after the ECO: $message (see eco_check_placement.rpt)"
}

# ORFS's final report and GDS of this variant start from these.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
