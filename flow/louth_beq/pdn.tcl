# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# pdngen draws the rails and the TopMetal1 straps only. The stacks between
# them are built after it (rail_stacks.tcl), because each needs a Metal4 jog
# away from the reserved Metal5 tracks. pdngen also drops every strap that
# crosses no SRAM, having nothing to join it to, and grid_finish.tcl puts those
# back. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8 -extend_to_boundary

# MACRO GRID
# Metal5 straps 0.9 um wide run across each SRAM, centred between reserved
# tracks, and cross its Metal4 supply pins. VDD and VSS alternate every
# 8.4 um, which puts several pairs over the 38.8 um long periphery pins.
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/reserved_tracks.tcl
set rule [reserved_track_rule]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first [reserved_midway $rule [expr {[$box yMin] + [um 2]}]]
  if {$first - [um 0.45] < [$box yMin]} {
    incr first [dict get $rule period]
  }
  set offset [to_um [expr {$first - [$box yMin]}]]
  set name macro_[string map {/ _ . _} [$inst getName]]
  set pattern "^[string map {. \\.} [$inst getName]]\$"
  define_pdn_grid -name $name -macro -instances $pattern -halo 0 -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width 0.9 -pitch 16.8 -offset $offset
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
