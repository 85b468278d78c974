# Deliberate fault: the first clk trunk repeater moved 40 um north, out of the south strip.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/4_cts.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

set inst [[ord::get_db_block] findInst clk_trunk_buffer_1]
if {$inst eq "NULL"} {
  error "fault: the database has no clk_trunk_buffer_1"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 40 * $dbu}]
puts "fault: clk_trunk_buffer_1 moved from y [expr {double($y) / $dbu}] to [expr {double($y) / $dbu + 40}] um"

write_db $target_db
