# Deliberate fault: the clk port cut from its net, so that no clock pin sees clk.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/eco/6_final.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

set bterm [[ord::get_db_block] findBTerm clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "fault: the database has no clk port net"
}
set net [$bterm getNet]
$bterm disconnect
puts "fault: clk port cut from [$net getName]"

write_db $target_db
