# Deliberate fault: the rail stacks under one VSS strap near the die centre removed, as when
# pdngen dropped the straps between the macro columns.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/base/3_place.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

set block [ord::get_db_block]
set net [$block findNet VSS]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set strap_x ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$strap_x eq "" || abs($x - $middle) < abs($strap_x - $middle)} {
      set strap_x $x
    }
  }
}
if {$strap_x eq ""} {
  error "fault: VSS has no TopMetal1 strap"
}

set doomed {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x != $strap_x || (![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1")} {
      continue
    }
    lappend doomed $box
  }
}
if {[llength $doomed] == 0} {
  error "fault: the VSS strap at x $strap_x has no rail stacks"
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
puts "fault: [llength $doomed] shapes of the VSS rail stacks under the strap at x [expr {$strap_x / 1000.0}] um removed"

write_db $target_db
