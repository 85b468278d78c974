# Deliberate fault: a Metal5 guide of a trunk net, away from its pins, copied to Metal3.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/5_1_grt.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db
source [file join [file dirname [info script]] ../../flow/lib/trunk_guides.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]

# The longest Metal5 guide that touches no pin gcell of its net
set chosen ""
set longest 0
foreach net [trunk_guide_nets] {
  set pins [trunk_pin_gcells $net $xs $ys]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] ne "Metal5" || [$box dx] <= $longest} {
      continue
    }
    set clear 1
    foreach cell $pins {
      lassign $cell column row
      if {[$box xMin] < [lindex $xs $column+1] && [$box xMax] > [lindex $xs $column]
          && [$box yMin] < [lindex $ys $row+1] && [$box yMax] > [lindex $ys $row]} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen [list $net $box]
      set longest [$box dx]
    }
  }
}
if {$chosen eq ""} {
  error "fault: no trunk net has a Metal5 guide clear of its pin gcells"
}

lassign $chosen net box
set metal3 [$tech findLayer Metal3]
odb::dbGuide_create $net $metal3 $metal3 $box 0
puts "fault: [$net getName] given a Metal3 guide of [expr {[$box dx] / 1000.0}] um at y [expr {[$box yMin] / 1000.0}] um"

write_db $target_db
write_guides [file join [file dirname $target_db] route.guide]
