# Deliberate fault: one Metal5 supply strap moved onto the nearest reserved track.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/6_final.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]
read_db $source_db
source $flow_lib/units.tcl
source $flow_lib/reserved_tracks.tcl

set rule [reserved_track_rule]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set half [expr {([$box yMax] - [$box yMin]) / 2}]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set track [lindex [reserved_centres $rule [expr {$middle - [dict get $rule period]}] $middle] end]
      odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$track - $half}] [$box xMax] [expr {$track + $half}] STRIPE
      set moved "[$net getName] strap at y [to_um $middle] um, now on the reserved track at [to_um $track] um"
      odb::dbSBox_destroy $box
      break
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "fault: the database has no Metal5 supply strap to move"
}
puts "fault: $moved"

write_db $target_db
