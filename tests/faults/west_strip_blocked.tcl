# Deliberate fault: the floorplan's 25% blockage put back over the west strip.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/3_place.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]
read_db $source_db
source $flow_lib/units.tcl
source $flow_lib/channels.tcl

lassign [lmap value [strip_box west] { to_um $value }] x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 25
puts "fault: blockage at 25% over the west strip, ($x1, $y1) to ($x2, $y2) um"

write_db $target_db
