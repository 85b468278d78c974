# Deliberate fault: the wire of the clk root net removed from a routed database.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/eco/6_final.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

set block [ord::get_db_block]
set bterm [$block findBTerm clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "fault: the database has no clk port net"
}
set net [$bterm getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "fault: [$net getName] carries no wire to remove"
}
odb::dbWire_destroy $wire
puts "fault: wire of [$net getName] removed"

write_db $target_db
