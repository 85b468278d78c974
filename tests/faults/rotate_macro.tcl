# Deliberate fault: one SRAM turned R180, which the plan never allows.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/3_place.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus $status
    set turned [$inst getName]
    break
  }
}
if {$turned eq ""} {
  error "fault: the database has no macro to turn"
}
puts "fault: $turned turned to R180"

write_db $target_db
